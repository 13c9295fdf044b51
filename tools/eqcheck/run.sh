#!/bin/sh
# ============================================================================
# run.sh : eqcheck proof of a synthesized netlist against its RTL
# ============================================================================
# Run from the project root:  tools/eqcheck/run.sh [LEVEL] [BUDGET_SECONDS] [NETLIST]
# NETLIST defaults to the synthesized one; a layout netlist with stitched
# chains is compared in functional mode, with its scan outputs taken off.
# Exits 0 only on a proof. eqcheck's own codes pass through (1 not equal,
# 2 no answer, 3 to 5 refused or not run), a missing input gives 6, and
# going past the budget by two minutes gives 124.

set -eu

level=${1:-gemv_part}
budget=${2:-1800}
netlist=${3:-build/syn/$level/synth.v}
job=tools/eqcheck/$level.yaml

fail() {
    echo "eqcheck run: $*" >&2
    exit 6
}

[ -f "$job" ] || fail "no job template $job"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d build/syn/$level/stages ] || fail "no stages folder build/syn/$level/stages"
command -v eqcheck >/dev/null || fail "eqcheck is not installed"
command -v gatesyn >/dev/null || fail "gatesyn is not installed"

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
syn=$(realpath build/syn/$level)
work=$syn/eqcheck$( [ "$netlist" = build/syn/$level/synth.v ] || echo _$(basename "$netlist" .v) )
rm -rf "$work"
mkdir -p "$work/in"

# Libraries and sources, as synthesis read them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
    done
done
case $level in
    gemv_part)   macros="fakeram_256x128";                 folders="common part" ;;
    gemv_engine) macros="fakeram_256x128 fakeram7_256x32"; folders="common part top" ;;
    *)           fail "unknown level $level" ;;
esac
for macro in $macros; do
    libs="$libs $lib_dir/$macro.lib"
done

sources=rtl/common/gemv_pkg.sv
for folder in $folders; do
    for file in rtl/$folder/*.sv; do
        [ "$file" = rtl/common/gemv_pkg.sv ] || sources="$sources $file"
    done
done

# Reference
# The scan outputs leave both sides: the RTL only feeds scan_in through, and
# the netlist's chains are stitched later.
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
case $level in
    gemv_part)   ref_flags="--remove-port scan_out" ;;
    gemv_engine) ref_flags="--blackbox gemv_part" ;;
esac
gatesyn ref --top "$level" $lib_flags $ref_flags --threads 4 \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources

# Netlist copy
python3 - "$netlist" "$work/in/net.v" "$level" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
if top == "gemv_part":
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.S | re.M)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("run.sh: the netlist has no port scan_out")
    ports.remove("scan_out")
    end = text.index("endmodule", header.end())
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out\s*;", r"\1wire\2scan_out;",
                          text[header.end():end], flags=re.M)
    if count != 1:
        sys.exit("run.sh: no single declaration of scan_out")
    text = text[:header.start()] + f"module {top}({', '.join(ports)});" + body + text[end:]
open(target, "w").write(text)
EOF
cp -r "$syn/stages" "$work/in/stages"

# Job
# An x that the RTL leaves open may take any value where the reference
# holds one; else the netlist must agree whatever the x holds.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
liberty=$(echo $libs | sed 's/ /, /g')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@BUDGET@|$budget|" -e "s|@GOLDEN_X@|$golden_x|" "$job" > "$work/job.yaml"

# Proof
cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|error|ERROR' eqcheck.out | tail -5
if [ "$status" -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' eqcheck.out; then
    status=2
fi
echo "eqcheck run: $level exit $status, log $work/eqcheck.out"
exit "$status"
