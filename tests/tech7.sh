#!/usr/bin/env bash
# Seven-layer technology cases
set -u

platform=${1:?platform folder}
work=${2:?scratch folder}
failures=0

pass() { echo "tech7: PASS: $1"; }
fail() { echo "tech7: FAIL: $1"; failures=$((failures + 1)); }

rm -rf "$work"
mkdir -p "$work"

# expect a rejection with a given reason
reject() {
    local label=$1 expected=$2
    shift 2
    if "$@" > "$work/$label.log" 2>&1; then
        fail "$label was accepted"
    elif grep -q -- "$expected" "$work/$label.log"; then
        pass "$label rejected: $(grep -m1 -- "$expected" "$work/$label.log")"
    else
        fail "$label rejected for another reason, see $work/$label.log"
    fi
}

echo "tech7: bad kits"
reject no_m8 "has no LAYER M8" python3 tech/make_tech7.py --platform tests/cases/tech7_no_m8 "$work/no_m8"
reject open_layer "LAYER M8 opened at line" python3 tech/make_tech7.py --platform tests/cases/tech7_open_layer "$work/open_layer"

echo "tech7: installed kit"
if python3 tech/make_tech7.py --platform "$platform" "$work/good" > "$work/good.log" 2>&1; then
    pass "installed kit accepted"
else
    fail "installed kit rejected, see $work/good.log"
fi

echo "tech7: derived files against the kit"
if python3 tech/check_tech7.py "$platform" "$work/good" > "$work/check.log" 2>&1; then
    pass "derived files hold no M8, M9, V7, V8, V9 or Pad and match the kit elsewhere"
else
    fail "derived files, see $work/check.log"
fi

# tamper with copies to see the check fail
echo "tech7: tampered copies"
cp -r "$work/good" "$work/changed"
sed -i 's/^set_layer_rc -layer M2 -resistance 4.62311E-02/set_layer_rc -layer M2 -resistance 4.62312E-02/' "$work/changed/setRC.tcl"
reject changed_value "setRC.tcl: differs from the kit" python3 tech/check_tech7.py "$platform" "$work/changed"

cp -r "$work/good" "$work/kept_m8"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$work/kept_m8/lef/"
reject kept_m8 "still names M8" python3 tech/check_tech7.py "$platform" "$work/kept_m8"

cp -r "$work/good" "$work/kept_pad"
sed -n '/^LAYER V9/,/^END Pad/p' "$platform/lef/asap7_tech_1x_201209.lef" > "$work/stacked.lef"
sed -i "/^END M7/r $work/stacked.lef" "$work/kept_pad/lef/asap7_tech_1x_201209.lef"
reject kept_pad "still names a layer over the removed ones" python3 tech/check_tech7.py "$platform" "$work/kept_pad"

if [ "$failures" -ne 0 ]; then
    echo "tech7: $failures case(s) failed"
    exit 1
fi
echo "tech7: all cases passed"
