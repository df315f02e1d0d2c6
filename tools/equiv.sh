#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
# Usage: tools/equiv.sh BLOCK OUT_FOLDER RTL_FILES...
# DB can name another database of the layout, such as a final one.

set -eu
block=$1
out=$(realpath "$2")
shift 2
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$out/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Slow-corner cells, LVT and SLVT, then the SRAM views
libs=()
for tag in LVT SLVT; do
  libs+=("$platform/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz"
         "$platform/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz"
         "$platform/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz"
         "$platform/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib"
         "$platform/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz")
done
libs+=("$platform/fakeram7_256x256.lib" "$platform/fakeram7_128x64.lib")

# Reference from the RTL, without the scan outputs that the RTL ties low
echo "equiv: reference from ${#@} RTL files"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
if ! gatesyn ref --top "$block" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  echo "equiv: FAIL no reference from the RTL, see $work/ref.log"
  exit 1
fi
if [ ! -s "$work/in/ref.findings" ]; then
  echo "equiv: FAIL the reference findings $work/in/ref.findings are missing"
  exit 1
fi

# Refuse a reference that holds an x
# The reference writes x of its own as the default of a register that holds
# its value (Const) and past the end of a select whose index the reader found
# in range (Index). These are left to the proof, which under golden_x free
# must hold for every value of them. A read that can pass an end (SV-276),
# any other x, z, an undriven net or a full or parallel case stops the job
# here, because the RTL has to be fixed rather than the proof relaxed.
x_places=$(awk '($1 == "x" && $2 != "Const" && $2 != "Index") || $1 == "z" || $1 == "undriven" || $1 == "full_case" || $1 == "parallel_case"' "$work/in/ref.findings")
x_reads=$(grep "^Warning: \[SV-276\]" "$work/ref.log" || true)
if [ -n "$x_places$x_reads" ]; then
  [ -z "$x_places" ] || echo "$x_places" | sed 's/^/equiv:   /'
  [ -z "$x_reads" ] || echo "$x_reads" | sed 's/^/equiv:   /'
  echo "equiv: FAIL the reference holds x (see $work/in/ref.findings and $work/ref.log)"
  exit 1
fi
echo "equiv: no x in the reference beyond held registers and in-range selects"

# The layout's netlist and the synthesis stages that guide the proof
db=${DB:-$out/place.odb}
echo "equiv: netlist of $db"
DB=$db BLOCK=$block NETLIST=$work/in/place.v laypnr -threads "${THREADS:-4}" -no_splash -exit flow/equiv_netlist.tcl > "$work/netlist.log" 2>&1
cp -r "$out/stages" "$work/in/stages"

# Prove it in functional mode, scan shift held off
# Datapath registers have no reset, so their values after reset are free.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/place.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'lite_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, lite_rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
hints: ['in/stages']
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB
echo "equiv: proving"
cd "$work"
eqcheck --config job.yaml
