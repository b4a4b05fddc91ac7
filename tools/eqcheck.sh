#!/usr/bin/env bash
# ============================================================================
#  eqcheck.sh    Equivalence of an ime netlist against the RTL
# ============================================================================

set -euo pipefail
trap 'echo "eqcheck.sh: FAIL, line $LINENO exited $?" >&2' ERR

if [ $# -lt 5 ]; then
  echo "usage: eqcheck.sh NETLIST OUT_DIR LANES STAGES_DIR RTL_FILES.." >&2
  exit 2
fi

netlist=$(realpath "$1")
work=$(realpath -m "$2")
lanes=$3
stages=$(realpath "$4")
shift 4
rtl_files=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$(realpath "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
macro_lib=$(realpath "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the resolved folder with inputs one below.
rm -rf "$work/in"
rm -f "$work"/{job.yaml,ref.log,eqcheck.out,eqcheck.log,eqcheck.json}
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
#  Reference
# ----------------------------------------------------------------------------
# Scan outputs are tied low in the RTL and stitched later, so they are
# compared in neither design.
gatesyn ref --top ime -G LANES="$lanes" --lib "$cell_lib" --lib "$macro_lib" \
  --remove-port scan_out --findings "$work/in/ime.ref.findings" \
  -o "$work/in/ime.ref.v" "${rtl_files[@]}" 2> "$work/ref.log" \
  || { cat "$work/ref.log"; exit 1; }

# strip_scan_out NETLIST COPY writes the netlist without its scan outputs
strip_scan_out() {
  perl -0pe '
    s/^(\s*module\s+ime\s*\()(.*?)(\)\s*;)/$1 . join(",", grep { !m{^\s*scan_out\s*$} } split(m{,}, $2)) . $3/mse;
    s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$1wire$2 scan_out;/m
  ' "$1" > "$2"
  if cmp -s "$1" "$2"; then
    echo "eqcheck.sh: scan_out not found in $1" >&2
    exit 1
  fi
}

strip_scan_out "$netlist" "$work/in/ime.net.v"

# With EQ_GOLDEN set, the golden is that netlist (already proved equal to the
# RTL) in place of the RTL. The layout's repairs restructure wide adders
# that a direct proof against the RTL did not settle in 30 minutes, while
# the netlist against its own synthesis settles in about a minute.
golden="in/ime.ref.v"
golden_name="the RTL"
if [ -n "${EQ_GOLDEN:-}" ]; then
  strip_scan_out "$(realpath "$EQ_GOLDEN")" "$work/in/ime.golden.v"
  golden="in/ime.golden.v"
  golden_name=$EQ_GOLDEN
  echo "eqcheck.sh: golden is $EQ_GOLDEN"
fi

cp -r "$stages" "$work/in/stages"

# The reference marks where the RTL leaves a value open (an x constant, a
# read past an end). The proof still treats such an x as a fixed unknown
# (golden_x free), so these findings only explain a failure and are printed.
findings=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ime.ref.findings" || true)
if [ -n "$findings" ]; then
  echo "eqcheck.sh: the reference holds:"
  echo "$findings" | sed 's/^/eqcheck.sh:   /'
fi

# ----------------------------------------------------------------------------
#  Job
# ----------------------------------------------------------------------------
# Both clocks count, so glitches and crossings are left to the crossing
# check of sign-off (control_rule off). scan_en holds the scan muxes in
# functional mode.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['$golden', 'in/ime.ref.v.boxes']
  - ['in/ime.net.v', 'in/ime.ref.v.boxes']
verilog_design1_top: 'ime'
verilog_design2_top: 'ime'
liberty_files: ['$cell_lib', '$macro_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'eqcheck.json'
log_file: 'eqcheck.log'
JOB

# ----------------------------------------------------------------------------
#  Proof
# ----------------------------------------------------------------------------
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out

case $status in
  0) echo "eqcheck.sh: PASS, $netlist equals $golden_name" ;;
  1) echo "eqcheck.sh: FAIL, not equivalent (see $work/eqcheck.log)" ;;
  2) echo "eqcheck.sh: FAIL, no answer (undecided or over budget)" ;;
  *) echo "eqcheck.sh: FAIL, eqcheck exit $status (job, input or tool refused)" ;;
esac
exit $status
