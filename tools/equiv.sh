#!/bin/sh
# Equivalence of the placed netlist against the RTL with gatesyn's reference and eqcheck, in two
# proofs: the RTL against the synthesized netlist, guided by the synthesis stages, then the
# synthesized netlist against the placed one. Placement repair rebuilds cones of logic that the
# stages do not describe, so one proof straight from the RTL finds no relation between registers.
# Scan shift is held off, and the scan outputs are taken off every side because the RTL ties
# them low while the placed netlist drives them from the chains.
set -e
dir=$(realpath -m "$EQ_DIR")
rm -rf "$dir"
mkdir -p "$dir/rtl/in" "$dir/placed/in"

libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
includes=""
for inc in $EQ_INCLUDE; do includes="$includes -I $inc"; done
liberty=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')

$SYNTH_REF --top "$EQ_TOP" $libs --remove-port scan_out --findings "$dir/rtl/in/findings.txt" \
    --threads "$EQ_THREADS" $includes -o "$dir/rtl/in/ref.v" $EQ_RTL 2> "$dir/rtl/ref.log"

without_scan_out() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(';')
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1)
body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + sep + body)
PY
}
without_scan_out "$EQ_SYNTH_NETLIST" "$dir/rtl/in/net.v"
cp "$dir/rtl/in/net.v" "$dir/placed/in/synth.v"
without_scan_out "$EQ_NETLIST" "$dir/placed/in/net.v"

# An x that the reference holds (a read past the end of an array, say) may take any value in
# the netlist, as synthesis chose; the job then lets it pass, and says which ones.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$dir/rtl/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$dir/rtl/in/findings.txt" | sed 's/^/equiv: reference holds /'
fi
cp -r "$EQ_STAGES" "$dir/rtl/in/stages"

common="verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$liberty]
mode: replace
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'"

cat > "$dir/rtl/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
golden_x: $golden_x
coarse_cells: true
hints: ['in/stages']
$common
YAML

cat > "$dir/placed/job.yaml" <<YAML
input_paths: ['in/synth.v', 'in/net.v']
$common
YAML

for step in rtl placed; do
    cd "$dir/$step"
    $EQCHECK --config job.yaml > result.txt 2>&1 && status=0 || status=$?
    echo "equiv: $step: $(grep -o 'Verdict: .*' result.txt | cut -c1-160)"
    [ $status -eq 0 ] || exit $status
done
