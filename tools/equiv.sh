#!/usr/bin/env bash
# eqcheck job: a gate netlist of amber_ofu against the RTL
# tools/equiv.sh WORK_DIR NETLIST RTL_FILES..
# Environment: EQUIV_LIBERTY, EQUIV_THREADS, EQUIV_WALL_S, EQUIV_HINTS (stages folder of the synthesis that
# made the netlist, may be empty), EQUIV_REMOVE_PORTS (outputs that only the netlist drives, such as scan_out),
# EQUIV_GOLDEN_X (free or dont_care).
set -euo pipefail

top=amber_ofu
work=$1
netlist=$2
shift 2
sources=("$@")

for file in "$netlist" "${sources[@]}" $EQUIV_LIBERTY; do
    [[ -f $file ]] || { echo "equivalence: missing $file" >&2; exit 1; }
done

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/job.yaml "$work"/eqcheck*.{log,out} "$work/report.json"
mkdir "$work/in"

# Reference
libraries=()
for lib in $EQUIV_LIBERTY; do libraries+=(--lib "$lib"); done
removed=()
for port in ${EQUIV_REMOVE_PORTS:-}; do removed+=(--remove-port "$port"); done
gatesyn ref --top $top "${libraries[@]}" "${removed[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }

# Candidate, with the scan outputs made inner wires
python3 - "$netlist" "$work/in/net.v" ${EQUIV_REMOVE_PORTS:-} <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    header = re.search(r'module\s+amber_ofu\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    if port not in names:
        sys.exit(f'equivalence: the netlist has no port {port}')
    names.remove(port)
    text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]
    text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;',
                          r'wire\1 ' + port + ';', text, count=1)
    if count != 1:
        sys.exit(f'equivalence: no output declaration of {port}')
open(target, 'w').write(text)
PYTHON

hints=
if [[ -n ${EQUIV_HINTS:-} ]]; then
    cp -r "$EQUIV_HINTS" "$work/in/hints"
    hints="hints: ['in/hints']"
fi

# Job
# With two clocks control_rule must be off, so glitches on clocks and resets are left to timing and to the
# crossing check of sign-off.
write_job() {
    local quoted
    quoted=$(printf "'%s', " $EQUIV_LIBERTY)
    cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
ignored_cells: ['TAPCELL_ASAP7_75t_*', 'FILLER*_ASAP7_75t_*', 'DECAP*_ASAP7_75t_*']
mode: replace
golden_x: $1
coarse_cells: true
clock: ['clk_core', 'clk_ctrl']
control_rule: off
constants: {scan_en: 0}
$hints
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
}

# golden_x free holds the netlist to every value of an x in the RTL. dont_care (EQUIV_GOLDEN_X) lets such an
# x stand for either value, as the RTL means it, where synthesis chose one.
cd "$work"
write_job "${EQUIV_GOLDEN_X:-free}"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict' eqcheck.out || tail -20 eqcheck.out
if [[ $status -ne 0 ]] && grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    echo "equivalence: the RTL leaves these values open (in/ref.findings):"
    grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.findings | head -20
fi
exit $status
