#!/usr/bin/env bash
# Synthesis of the whole image
#
# usage: flow/synth.sh OUTDIR FILE.sv...
# SYNTH_OPTIONS adds options to synth_ecp5 (for example -nowidelut).
# SYNTH_TOP names another top module, for the self-test's small unit.
set -euo pipefail
source "$(dirname "$0")/common.sh"
export TMPDIR=/tmp

outdir="$1"
shift
sources=("$@")
top="${SYNTH_TOP:-halo_top}"
options="${SYNTH_OPTIONS:-}"

# SYNTH_BUILD_ID (eight hex digits) sets the build register, 0 when unset
build_id="${SYNTH_BUILD_ID:-00000000}"
[[ "$build_id" =~ ^[0-9a-f]{8}$ ]] || { echo "synth: SYNTH_BUILD_ID must be eight hex digits" >&2; exit 1; }
for tool in yosys yosys-config sha256sum python3; do
  command -v "$tool" >/dev/null || { echo "synth: missing tool $tool" >&2; exit 1; }
done
mkdir -p "$outdir"

# skip when neither the sources nor the settings changed
hash=$(inputs_hash "$0" "$(dirname "$0")/common.sh" "$(dirname "$0")/../scripts/control_sets.py" "${sources[@]}" -- "$(yosys -V)" "$top" "$options" "$build_id")
if stage_current "$outdir/synth.stamp" "$hash" "$outdir/$top.json" "$outdir/utilization.txt" "$outdir/control_sets.txt"; then
  echo "synth: up to date in $outdir"
  exit 0
fi
rm -f "$outdir/synth.stamp"

# Read the vendor primitives as black boxes first, because read_slang passes
# parameter overrides only to modules that it parses itself (cells_bb.v).
#
# Keep the LSR pin for the reset nets (*_rst) only, and turn every other
# synchronous set or clear into logic before the flops are mapped. A decoded
# LSR gives its few flops a control set of their own, and the static placer's
# strict legalisation loops without end on a flop that finds no tile for it.
primitives="$(yosys-config --datdir)/ecp5"
reset_nets='*_rst'
echo "synth: yosys on ${#sources[@]} files, top $top, synth_ecp5 ${options:-with default options}"
start=$SECONDS
if ! yosys -q -l "$outdir/synth.log" \
    -p "read_verilog -lib +/ecp5/cells_sim.v" \
    -p "read_slang --top $top -G BUILD_ID=32'h$build_id --empty-blackboxes $primitives/cells_bb.v ${sources[*]}" \
    -p "synth_ecp5 -top $top $options -run begin:map_ffs" \
    -p "select -set sync_ffs t:\$_SDFF_* t:\$_SDFFE_* %u" \
    -p "select -set reset_ffs w:$reset_nets %a %co:+[R] @sync_ffs %i" \
    -p "select -set logic_ffs @sync_ffs t:\$_SDFFCE_* %u @reset_ffs %d" \
    -p "tee -q -o $outdir/reset_rule.txt select -count @reset_ffs" \
    -p "tee -q -a $outdir/reset_rule.txt select -count @logic_ffs" \
    -p "dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFFE_??_ 01 @logic_ffs" \
    -p "synth_ecp5 -top $top $options -run map_ffs: -json $outdir/$top.json" \
    -p "tee -q -o $outdir/utilization.txt stat" >/dev/null; then
  grep -E '^ERROR|error:' "$outdir/synth.log" >&2 || true
  echo "synth: yosys failed after $(elapsed $start), see $outdir/synth.log" >&2
  exit 1
fi
if grep -q '^ERROR' "$outdir/synth.log"; then
  grep '^ERROR' "$outdir/synth.log" >&2
  echo "synth: yosys logged an error" >&2
  exit 1
fi
echo "synth: done in $(elapsed $start)"

# show the cell counts, which are the last ones listed for a flat design
cells=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[A-Z][A-Z0-9_]+$/ && NF == 2 { count[$2] = $1 }
  END { for (cell in count) printf "%s %s\n", cell, count[cell] }' "$outdir/utilization.txt" | sort)
echo "synth: cells"
printf '%s\n' "$cells" | awk '{ printf "  %-16s %8s\n", $1, $2 }'
luts=$(printf '%s\n' "$cells" | awk '$1 == "LUT4" { print $2 }')
if [[ -z "$luts" || "$luts" -eq 0 ]]; then
  echo "synth: no LUT4 count in $outdir/utilization.txt" >&2
  exit 1
fi

# report the reset rule and check the control sets
read -r kept _ < "$outdir/reset_rule.txt"
converted=$(sed -n '2{s/ .*//;p}' "$outdir/reset_rule.txt")
echo "synth: $kept flops keep a reset net on LSR, $converted take their set or clear in logic"
if ! python3 "$(dirname "$0")/../scripts/control_sets.py" "$outdir/$top.json" --out "$outdir/control_sets.txt"; then
  echo "synth: control set check failed, see $outdir/control_sets.txt" >&2
  exit 1
fi
echo "$hash" > "$outdir/synth.stamp"
