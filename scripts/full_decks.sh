#!/bin/bash
# Full DRC decks of one level

set -u
name="$1"
gds="$2"
out="$3"
cores="${4:-4}"
kit_decks="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
mkdir -p "$out"
out="$(cd "$out" && pwd)"
summary="$out/${name}_summary.txt"
: > "$summary"

if [ ! -f "$gds" ]; then
    echo "decks: FAIL, $gds is missing" | tee -a "$summary"
    exit 1
fi
if [ ! -f "$kit_decks/antenna.drc" ]; then
    echo "decks: FAIL, the kit's antenna deck is missing" | tee -a "$summary"
    exit 1
fi
status=0

# Sign-off's DRC with the kit's extra rules
# The configuration differs from the level's own only in decks.extra_rules.
config="$out/$name.toml"
sed 's/^extra_rules = false$/extra_rules = true/' "signoff/$name.toml" > "$config"
if [ "$(grep -c '^extra_rules = true$' "$config")" != 1 ]; then
    echo "decks: FAIL, signoff/$name.toml has no 'extra_rules = false' line to turn on" | tee -a "$summary"
    exit 1
fi
echo "decks: $name, sign-off's drc with the extra rules"
start=$(date +%s)
signoff run "$config" --only drc -j "$cores" --out "$out/${name}_drc" > "$out/${name}_drc.log" 2>&1
drc_status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(PASS|FAIL|ERROR) +drc|^ +fail ' "$out/${name}_drc.log" | tee -a "$summary"
if [ $drc_status -ne 0 ] || ! grep -qE '^PASS +drc' "$out/${name}_drc.log"; then
    echo "decks: $name extra rules FAIL after $seconds s" | tee -a "$summary"
    status=1
else
    echo "decks: $name extra rules PASS in $seconds s" | tee -a "$summary"
fi

# The kit's antenna deck, counting a gate as protected only by a diode
# The kit's deck passes a gate whose net reaches a diode through higher metal
# only, which is how the slices' inputs are joined at the top. This copy drops
# the diode credit from every ratio, so that each such gate is seen.
deck="$out/strict_antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" \
    "$kit_decks/antenna.drc" > "$deck"
if cmp -s "$deck" "$kit_decks/antenna.drc"; then
    echo "decks: FAIL, the antenna deck did not change" | tee -a "$summary"
    exit 1
fi
report="$out/${name}_antenna.lyrdb"
rm -f "$report"
echo "decks: $name, antenna deck without diode credit"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" -rd topcell="$name" \
    -rd report="$report" > "$out/${name}_antenna.log" 2>&1
seconds=$(( $(date +%s) - start ))
if [ ! -s "$report" ] || grep -q '^ERROR' "$out/${name}_antenna.log"; then
    echo "decks: $name antenna deck FAIL, no report after $seconds s (see $out/${name}_antenna.log)" | tee -a "$summary"
    exit 1
fi
markers=$(grep -c '<item>' "$report")
if [ "$markers" -ne 0 ]; then
    echo "decks: $name antenna deck FAIL, $markers markers in $seconds s ($report)" | tee -a "$summary"
    status=1
else
    echo "decks: $name antenna deck PASS, no marker in $seconds s" | tee -a "$summary"
fi
exit $status
