#!/usr/bin/env bash
# Synthesis of the whole image
#
# usage: flow/synth.sh OUTDIR FILE.sv...
# SYNTH_OPTIONS adds options to synth_ecp5 (for example -nowidelut).
set -euo pipefail
source "$(dirname "$0")/common.sh"
export TMPDIR=/tmp

outdir="$1"
shift
sources=("$@")
top=halo_top
options="${SYNTH_OPTIONS:-}"

# SYNTH_BUILD_ID (eight hex digits) sets the build register, 0 when unset
build_id="${SYNTH_BUILD_ID:-00000000}"
[[ "$build_id" =~ ^[0-9a-f]{8}$ ]] || { echo "synth: SYNTH_BUILD_ID must be eight hex digits" >&2; exit 1; }
for tool in yosys yosys-config sha256sum; do
  command -v "$tool" >/dev/null || { echo "synth: missing tool $tool" >&2; exit 1; }
done
mkdir -p "$outdir"

# skip when neither the sources nor the settings changed
hash=$(inputs_hash "$0" "$(dirname "$0")/common.sh" "${sources[@]}" -- "$(yosys -V)" "$options" "$build_id")
if stage_current "$outdir/synth.stamp" "$hash" "$outdir/$top.json" "$outdir/utilization.txt"; then
  echo "synth: up to date in $outdir"
  exit 0
fi
rm -f "$outdir/synth.stamp"

# Read the vendor primitives as black boxes first, because read_slang passes
# parameter overrides only to modules that it parses itself (cells_bb.v).
primitives="$(yosys-config --datdir)/ecp5"
echo "synth: yosys on ${#sources[@]} files, top $top, synth_ecp5 ${options:-with default options}"
start=$SECONDS
if ! yosys -q -l "$outdir/synth.log" \
    -p "read_verilog -lib +/ecp5/cells_sim.v" \
    -p "read_slang --top $top -G BUILD_ID=32'h$build_id --empty-blackboxes $primitives/cells_bb.v ${sources[*]}" \
    -p "synth_ecp5 -top $top $options -json $outdir/$top.json" \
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
echo "$hash" > "$outdir/synth.stamp"
