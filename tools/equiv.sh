#!/bin/sh
# Equivalence of the placed netlist against the RTL with gatesyn's reference and eqcheck.
# Scan shift is held off, and the scan outputs are taken off both sides because the RTL ties them low.
set -e
dir=$(realpath -m "$EQ_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"

libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
includes=""
for inc in $EQ_INCLUDE; do includes="$includes -I $inc"; done

$SYNTH_REF --top "$EQ_TOP" $libs --remove-port scan_out --findings "$dir/in/findings.txt" \
    --threads "$EQ_THREADS" $includes -o "$dir/in/ref.v" $EQ_RTL 2> "$dir/ref.log"

python3 - "$EQ_NETLIST" "$dir/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(';')
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1)
body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + sep + body)
PY

cp -r "$EQ_STAGES" "$dir/in/stages"
cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$dir"
$EQCHECK --config job.yaml > result.txt 2>&1 && status=0 || status=$?
tail -5 result.txt
exit $status
