#!/usr/bin/env python3
# Stand-in slice abstract

import argparse
import re
from pathlib import Path


def read_defines(header):
    defines = {}
    for line in header.read_text().splitlines():
        match = re.match(r"\s*`define\s+(\w+)\s+(\d+)", line)
        if match:
            defines[match.group(1)] = int(match.group(2))
    return defines


def bound(expression):
    if not re.fullmatch(r"[\d\s+\-*()]+", expression):
        raise SystemExit(f"port range bound is not plain arithmetic: {expression}")
    return eval(expression)


def read_ports(source, defines):
    text = source.read_text()
    for name, value in defines.items():
        text = text.replace("`" + name, str(value))
    start = text.index("module sba_slice")
    header = text[start:text.index(");", start)]
    ports = []
    pattern = re.compile(
        r"(input|output)\s+wire\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)")
    for direction, msb, lsb, name in pattern.findall(header):
        width = 1
        if msb:
            width = bound(msb) - bound(lsb) + 1
        ports.append((name, direction, width))
    if not ports:
        raise SystemExit(f"no ports found in {source}")
    return ports


# Order the south edge as the slice does: write command west, clock and reset
# in the middle, read, status, test and BIST east
def edge_order(ports):
    groups = [
        ("wr_",),
        ("clk", "rst_n"),
        ("rd_", "st_", "bist_", "test_mode", "scan_"),
    ]
    ordered = []
    for prefixes in groups:
        for port in ports:
            if port not in ordered and port[0].startswith(prefixes):
                ordered.append(port)
    leftover = [port for port in ports if port not in ordered]
    if leftover:
        raise SystemExit(f"ports with no place on the edge: {leftover}")
    bits = []
    for name, direction, width in ordered:
        if width == 1:
            bits.append((name, direction))
        else:
            bits.extend((f"{name}[{index}]", direction) for index in range(width))
    return bits


def write_lef(path, bits, width, height, strap_width, strap_pitch):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO sba_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN sba_slice 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # Spread signal pins over the middle 90% of the south edge
    span = 0.9 * width
    pitch = round(span / len(bits) / 0.48) * 0.48
    start = round((width - pitch * (len(bits) - 1)) / 2 / 0.48) * 0.48
    for index, (name, direction) in enumerate(bits):
        x = start + index * pitch
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER Metal4 ;",
            f"        RECT {x - 0.13:.3f} 0.000 {x + 0.13:.3f} 1.000 ;",
            "    END",
            f"  END {name}",
        ]

    # Supply straps on TopMetal1, VDD first, the full height
    for net, offset in (("VDD", 0.0), ("VSS", strap_pitch / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;",
                  f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT",
                  "      LAYER TopMetal1 ;"]
        x = strap_pitch / 4 + offset
        while x + strap_width / 2 < width:
            lines.append(f"        RECT {x - strap_width / 2:.3f} 2.000 "
                         f"{x + strap_width / 2:.3f} {height - 2:.3f} ;")
            x += strap_pitch
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        bottom = 1.5 if layer == "Metal4" else 0.0
        lines += [f"    LAYER {layer} ;",
                  f"      RECT 0.000 {bottom:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END sba_slice", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def read_insertion(report, corner):
    """Earliest and latest clock arrival inside the slice at one corner."""
    earliest = []
    latest = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 7 and fields[1] == corner and fields[2] in ("flops", "macros"):
            earliest.append(float(fields[4]))
            latest.append(float(fields[6]))
    if not earliest:
        raise SystemExit(f"{report} gives no clock arrivals at the {corner} corner")
    return min(earliest), max(latest)


def write_liberty(path, ports, corner, setup, hold, clock_to_out, pin_cap, insertion):
    name, process, voltage, temperature = corner
    lines = [
        f"library (sba_slice_standin_{name}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        "  capacitive_load_unit (1, pf) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        f"  nom_process : {process} ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        f"  operating_conditions ({name}) {{",
        f"    process : {process} ; voltage : {voltage} ; temperature : {temperature} ;",
        "  }",
        f"  default_operating_conditions : {name} ;",
        "  input_threshold_pct_rise : 50 ; input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ; output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 20 ; slew_upper_threshold_pct_rise : 80 ;",
        "  slew_lower_threshold_pct_fall : 20 ; slew_upper_threshold_pct_fall : 80 ;",
        "  lu_table_template (scalar_table) {",
        "    variable_1 : input_net_transition ;",
        '    index_1 ("0.1") ;',
        "  }",
    ]
    for width in sorted({width for _, _, width in ports if width > 1}):
        lines += [f"  type (bus_{width}) {{",
                  "    base_type : array ; data_type : bit ;",
                  f"    bit_width : {width} ; bit_from : {width - 1} ; bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += ["  cell (sba_slice) {", "    area : 0 ;", "    dont_use : true ;",
              "    interface_timing : true ;"]

    def table(name, value):
        return [f"        {name} (scalar_table) {{", f'          values ("{value:.3f}") ;',
                "        }"]

    # test_mode is static, and rst_n reaches only the slice's reset synchronizer
    def checks(name):
        if name == "test_mode":
            return ()
        if name == "rst_n":
            return (("recovery_rising", setup), ("removal_rising", hold))
        return (("setup_rising", setup), ("hold_rising", hold))

    def pin_body(name, direction):
        body = [f"      direction : {direction} ;"]
        if direction == "input":
            body.append(f"      capacitance : {pin_cap:.4f} ;")
            for kind, value in checks(name):
                body += ["      timing () {", '        related_pin : "clk" ;',
                         f"        timing_type : {kind} ;"]
                body += table("rise_constraint", value) + table("fall_constraint", value)
                body.append("      }")
        else:
            body += ["      max_capacitance : 0.3 ;", "      timing () {",
                     '        related_pin : "clk" ;', "        timing_type : rising_edge ;"]
            for arc in ("cell_rise", "cell_fall"):
                body += table(arc, clock_to_out)
            for arc in ("rise_transition", "fall_transition"):
                body += table(arc, 0.15)
            body.append("      }")
        return body

    for name, direction, width in ports:
        if name == "clk":
            lines += ["    pin (clk) {", "      direction : input ;", "      clock : true ;",
                      f"      capacitance : {pin_cap:.4f} ;"]
            if insertion:
                for kind, value in zip(("min_clock_tree_path", "max_clock_tree_path"), insertion):
                    lines += ["      timing () {", "        timing_sense : positive_unate ;",
                              f"        timing_type : {kind} ;"]
                    lines += table("cell_rise", value) + table("cell_fall", value)
                    lines.append("      }")
            lines.append("    }")
        elif width == 1:
            lines += [f"    pin ({name}) {{"] + pin_body(name, direction) + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width} ;"]
            lines += pin_body(name, direction) + ["    }"]
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--defines", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--slow-lib", type=Path, required=True)
    parser.add_argument("--fast-lib", type=Path, required=True)
    parser.add_argument("--width", type=float, default=1170.24)
    parser.add_argument("--height", type=float, default=1311.66)
    parser.add_argument("--strap-width", type=float, default=4.0)
    parser.add_argument("--strap-pitch", type=float, default=60.0)
    parser.add_argument("--clock-report", type=Path)
    args = parser.parse_args()

    # Read the slice's ports from its RTL
    ports = read_ports(args.rtl, read_defines(args.defines))
    bits = edge_order(ports)
    print(f"slice stand-in: {len(ports)} ports, {len(bits)} pins on the south edge")

    # Write the abstract and a slow-corner timing view
    write_lef(args.lef, bits, args.width, args.height, args.strap_width, args.strap_pitch)
    print(f"slice stand-in: wrote {args.lef} ({args.width:.2f} x {args.height:.2f} um)")

    # Take the slice's clock insertion from its clock tree report, where the
    # slice flow has built one, so that the top's tree can be balanced to it
    insertion = {"slow": None, "fast": None}
    if args.clock_report:
        for corner in insertion:
            insertion[corner] = read_insertion(args.clock_report, corner)
            print(f"slice stand-in: clock insertion at {corner} {insertion[corner][0]:.3f} "
                  f"to {insertion[corner][1]:.3f} ns, from {args.clock_report}")

    # Inputs are taken to meet a slice register 1 ns after the pin, outputs leave
    # 2 ns after the clock pin, which leaves room for the slice's own tree. The
    # fast corner takes half of each.
    write_liberty(args.slow_lib, ports, ("slow_1p08V_125C", 1.0, 1.08, 125.0),
                  setup=1.0, hold=0.2, clock_to_out=2.0, pin_cap=0.005, insertion=insertion["slow"])
    write_liberty(args.fast_lib, ports, ("fast_1p32V_m40C", 1.0, 1.32, -40.0),
                  setup=0.5, hold=0.1, clock_to_out=1.0, pin_cap=0.005, insertion=insertion["fast"])
    print(f"slice stand-in: wrote {args.slow_lib} and {args.fast_lib}")


if __name__ == "__main__":
    main()
