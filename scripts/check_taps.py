#!/usr/bin/env python3
# Power sources against the drawn taps

import sys
import tomllib
from pathlib import Path


def main():
    config_path, taps_path = sys.argv[1], sys.argv[2]
    if not Path(taps_path).is_file():
        print(f"taps: FAIL, {taps_path} is missing")
        return 1
    drawn = set()
    for line in Path(taps_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            print(f"taps: FAIL, cannot read '{line}' in {taps_path}")
            return 1
        drawn.add((words[0], words[1], round(float(words[2]), 2), round(float(words[3]), 2)))
    config = tomllib.loads(Path(config_path).read_text())
    listed = set()
    for net, sources in config.get("power", {}).get("sources", {}).items():
        for layer, x, y in sources:
            listed.add((net, layer, round(float(x), 2), round(float(y), 2)))
    if not drawn:
        print(f"taps: FAIL, {taps_path} lists no tap")
        return 1
    if listed != drawn:
        for tap in sorted(drawn - listed):
            print(f"taps: drawn but not a power source: {' '.join(map(str, tap))}")
        for tap in sorted(listed - drawn):
            print(f"taps: a power source but not drawn: {' '.join(map(str, tap))}")
        print(f"taps: FAIL, {config_path} does not list the taps of {taps_path}")
        return 1
    print(f"taps: {len(drawn)} taps of {taps_path} are the power sources of {config_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
