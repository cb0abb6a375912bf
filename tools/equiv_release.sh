#!/bin/sh
set -e
dir=$(realpath -m "$EQ_DIR")
rm -rf "$dir"
mkdir -p "$dir/base" "$dir/candidate" "$dir/run/in"
start=$(date +%s)

fail() {
    echo "equiv-release: FAIL $*"
    exit 3
}

# SOURCES
git archive "$EQ_BASE" rtl | tar -x -C "$dir/base" || fail "no rtl/ at $EQ_BASE"
if [ -d "$EQ_REV" ]; then
    mkdir -p "$dir/candidate/rtl"
    cp -r "$EQ_REV/." "$dir/candidate/rtl/"
else
    git archive "$EQ_REV" rtl | tar -x -C "$dir/candidate" || fail "$EQ_REV is neither a folder nor a commit"
fi
# An entry COMMIT:FILE takes that file from its own commit.
for entry in $EQ_KEEP_FILES; do
    case "$entry" in
        *:*) commit=${entry%%:*}; file=${entry#*:} ;;
        *) commit=$EQ_KEEP_COMMIT; file=$entry ;;
    esac
    git show "$commit:$file" > "$dir/candidate/$file" || fail "no $file at $commit"
    echo "equiv-release: $file taken from $commit"
done
if [ -n "$EQ_FAULT" ]; then
    patch -p1 -d "$dir/candidate" --forward --no-backup-if-mismatch -s < "$EQ_FAULT" \
        || fail "$EQ_FAULT does not apply to the candidate at $EQ_REV"
    echo "equiv-release: applied $EQ_FAULT"
fi

# REFERENCES
libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
liberty=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')

for side in base candidate; do
    $SYNTH_REF --top "$EQ_TOP" $libs --findings "$dir/$side/findings.txt" --threads "$EQ_THREADS" \
        -I "$dir/$side/rtl" -o "$dir/$side/ref.v" "$dir/$side"/rtl/tcr*.sv > "$dir/$side/ref.log" 2>&1 \
        || { tail -20 "$dir/$side/ref.log"; fail "no reference of the $side"; }
done
cp "$dir/base/ref.v.boxes" "$dir/run/in/base.v.boxes"
cp "$dir/candidate/ref.v.boxes" "$dir/run/in/candidate.v.boxes"

# REGISTER NAMES
# A difference gives a verdict only where every register pairs by name, and the checker gives no
# answer otherwise. The reference writer numbers its register cells, so they are named after
# their output wire, as Yosys names gate cells (u_cfg.dec_addr_reg[3]). A register that nothing
# reads would be left without a partner, so every register that keeps its name and width also
# drives an output of both designs (observe_N). Registers that the candidate renames or splits
# still pair by behaviour, but a difference in them ends with no answer.
cat > "$dir/names.py" <<'PY'
import json, re, sys
step, path = sys.argv[1:3]
text = open(path).read()

def register_name(wire):
    match = re.match(r'^(.*?)((?:\[\d+\])*)$', wire)
    return '%s_reg%s' % match.groups()

def observe(registers):
    head, separator, body = text.partition(');\n')
    body, end, tail = body.rpartition('endmodule')
    ports = ''.join(', observe_%d' % index for index in range(len(registers)))
    outputs = ''.join('  output [%d:0] observe_%d;\n' % (width - 1, index)
                      for index, (wire, width) in enumerate(registers))
    assigns = ''.join('  assign observe_%d = %s ;\n' % (index, wire) for index, (wire, width) in enumerate(registers))
    open(path, 'w').write(head + ports + separator + outputs + body + assigns + end + tail)

if step == 'base':
    registers = []

    def rename(match):
        wire = re.search(r'\.Q\((\\\S+) \)', match.group(3))
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(1))
        if not wire or not width:
            return match.group(0)
        registers.append((wire.group(1), int(width.group(1))))
        return '%s %s %s' % (match.group(1), register_name(wire.group(1)), match.group(3))

    text = re.sub(r'(\n  \\\$a?dff\s+#\(.*?\n  \))\s+(\S+)\s+(\(.*?\n  \);)', rename, text, flags=re.S)
    open(path, 'w').write(text)
    json.dump(registers, open(sys.argv[3], 'w'))

elif step == 'candidate':
    wires = {}
    for msb, wire in re.findall(r'\n  wire (?:signed )?(?:\[(\d+):0\] )?(\\\S+) ;', text):
        wires[wire] = int(msb or 0) + 1
    shared = []
    renamed = []
    for wire, width in json.load(open(sys.argv[3])):
        (shared if wires.get(wire) == width else renamed).append((wire, width))
    json.dump(shared, open(sys.argv[4], 'w'))
    open(sys.argv[5], 'w').write(''.join('%s %d\n' % (wire.lstrip('\\'), width) for wire, width in renamed))
    observe(shared)

elif step == 'observe':
    observe(json.load(open(sys.argv[3])))

# The checker names the bit of a one-bit word cell name[0], and Yosys leaves the index off.
else:
    unnamed = []
    for wire, width in json.load(open(sys.argv[3])):
        if width == 1:
            name = register_name(wire)
            text, found = re.subn(r'(\n  \\\$_DFF_\w+  )' + re.escape(name) + ' ',
                                  lambda match: match.group(1) + name + '[0] ', text)
            if found != 1:
                unnamed.append(name)
    open(path, 'w').write(text)
    if unnamed:
        sys.exit('no gate cell named %s' % ', '.join(unnamed[:8]))
PY
cp "$dir/base/ref.v" "$dir/run/in/base.v"
cp "$dir/candidate/ref.v" "$dir/candidate/observed.v"
python3 "$dir/names.py" base "$dir/run/in/base.v" "$dir/base/registers.json" \
    || fail "the base's registers could not be named"
python3 "$dir/names.py" candidate "$dir/candidate/observed.v" "$dir/base/registers.json" "$dir/registers.json" \
    "$dir/renamed.txt" || fail "the candidate's registers could not be matched"
python3 "$dir/names.py" observe "$dir/run/in/base.v" "$dir/registers.json" || fail "the base's registers could not be observed"
if [ -s "$dir/renamed.txt" ]; then
    echo "equiv-release: $(wc -l < "$dir/renamed.txt") registers of the base have no namesake of their width in the candidate (renamed.txt)"
fi

# CANDIDATE IN GATE CELLS
# The checker takes word-level cells only on the golden side, so the candidate's reference is
# broken into Yosys's gate cells, registers kept, with no other change. An x constant is written
# as 0, because a gate cell may not take an x. A candidate with more x bits than the base is
# refused, since its new x would be proved at 0 alone.
x_bits() {
    grep -oE "[0-9]+'bx+" "$1" | awk -F"'" '{ sum += $1 } END { print sum + 0 }'
}
base_x=$(x_bits "$dir/base/ref.v")
candidate_x=$(x_bits "$dir/candidate/ref.v")
[ "$candidate_x" -le "$base_x" ] || fail "the candidate's reference holds $candidate_x x bits, the base's $base_x"

{
    for lib in $EQ_LIBS; do echo "read_liberty -lib $lib"; done
    echo "read_verilog -icells $dir/candidate/observed.v"
    echo "hierarchy -top $EQ_TOP"
    echo "techmap"
    echo "setundef -zero"
    echo "setattr -set keep 1 t:\$_DFF_*"
    echo "opt_clean"
    echo "write_verilog -noexpr -noattr $dir/run/in/candidate.v"
} > "$dir/candidate/gates.ys"
$EQ_YOSYS -q -l "$dir/candidate/gates.log" "$dir/candidate/gates.ys" > /dev/null 2>&1 \
    || { tail -20 "$dir/candidate/gates.log"; fail "the candidate could not be written in gate cells"; }
python3 "$dir/names.py" gates "$dir/run/in/candidate.v" "$dir/registers.json" || fail "the candidate's registers could not be named"

# PROOF
# Paired registers make the claim hold from every state in which the pairs agree. The reset only
# starts the search for a trace where a pair differs, so that such a trace begins with rst_n low
# and holds whatever the designs power up in.
cat > "$dir/run/job.yaml" <<YAML
input_paths:
  - ['in/base.v', 'in/base.v.boxes']
  - ['in/candidate.v', 'in/candidate.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$liberty]
registers: paired
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
clock_gates: as_enables
coarse_cells: true
fine_cells: both
golden_x: free
clock: ['clk']
constants: {scan_en: 0}
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$dir/run"
$EQCHECK --config job.yaml > result.txt 2>&1 && status=0 || status=$?

# VERDICT
base_gates=$(grep -c "^  sg13g2_slgcp_1 " in/base.v || true)
candidate_gates=$(grep -c "^  sg13g2_slgcp_1 " "$dir/candidate/ref.v" || true)
python3 - "$status" "$base_gates" "$candidate_gates" "$(( $(date +%s) - start ))" <<'PY'
import json, re, sys
status, base_gates, candidate_gates, seconds = sys.argv[1:]
result = open("result.txt").read()
verdict = re.search(r"Verdict: (\S+) \(exit \d+\):? ?(.*)", result)
word, claim = verdict.groups() if verdict else ("NO VERDICT", "")
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    report = {}
paired = report.get("registers", {}).get("paired", "no count of")
print("equiv-release: %s (exit %s), %s registers paired, %d new clock gates taken as enables "
      "(%s in the candidate), %s s" % (word, status, paired, int(candidate_gates) - int(base_gates),
                                       candidate_gates, seconds))
print("equiv-release: checker: %s" % claim[:600])

# Each difference at an observed register is given by its name.
registers = json.load(open("../registers.json"))
for difference in report.get("comparison", {}).get("differences", []):
    point = difference.get("candidate", "")
    match = re.match(r"observe_(\d+)(.*)", point)
    if match:
        point = registers[int(match.group(1))][0].lstrip("\\") + match.group(2)
    print("equiv-release: differs at %s after %s frames" % (point, difference.get("frames", "?")))
for line in re.findall(r"diagnosis: (points that differ.*)", result):
    line = re.sub(r"observe_(\d+)", lambda match: registers[int(match.group(1))][0].lstrip("\\"), line)
    print("equiv-release: %s" % line[:300])
PY
exit $status
