#!/usr/bin/env bash
# Full place and route of the image on four seeds
#
# usage: flow/full.sh OUTDIR COMMITTED_SEED OTHER_SEED...
# FLOW_COMMIT names the commit to build (default HEAD). Its files are exported
# into OUTDIR/tree and every stage runs there, so that no uncommitted edit of
# the shared tree reaches the result.
set -euo pipefail

outdir="$(mkdir -p "$1" && cd "$1" && pwd)"
shift
seeds=("$@")
committed="${seeds[0]}"
for tool in git yosys nextpnr-ecp5 ecppack python3 make; do
  command -v "$tool" >/dev/null || { echo "full: missing tool $tool" >&2; exit 1; }
done

# export the commit
commit=$(git rev-parse --verify "${FLOW_COMMIT:-HEAD}^{commit}")
# The build register holds a hash of the trees that make the image (rtl,
# constraints and flow), so a commit that changes only tests, documents or run
# records builds the same netlist as the commit before it.
build_id=$(git ls-tree "$commit" rtl constraints flow | git hash-object --stdin | cut -c1-8)
echo "full: exporting $commit into $outdir/tree"
rm -rf "$outdir/tree"
mkdir -p "$outdir/tree"
git archive "$commit" | tar -x -C "$outdir/tree"
cd "$outdir/tree"
flow=flow
source "$flow/common.sh"
read -r -a sources <<< "$(make -s --no-print-directory flow-rtl-files)"
constraints=constraints/halo_top.lpf
start=$SECONDS

# synthesize, with the source hash in the build register
echo "full: build register $build_id, the hash of the rtl, constraints and flow trees"
SYNTH_BUILD_ID="$build_id" "$flow/synth.sh" "$outdir/synth" "${sources[@]}"

# place and route every seed side by side, one core each
echo "full: place and route on seeds ${seeds[*]} (committed seed $committed)"
pids=()
for seed in "${seeds[@]}"; do
  "$flow/pnr.sh" route "$outdir/seed$seed" "$outdir/synth/halo_top.json" "$constraints" "$seed" \
    > "$outdir/seed$seed.out" 2>&1 &
  pids+=($!)
done
declare -A route_status
for index in "${!seeds[@]}"; do
  status=0
  wait "${pids[$index]}" || status=$?
  route_status[${seeds[$index]}]=$status
  echo "full: seed ${seeds[$index]} finished with status $status"
  sed 's/^/  /' "$outdir/seed${seeds[$index]}.out"
done

# pack the committed seed's bitstream
bitstream_status=0
if [[ -s "$outdir/seed$committed/halo_top.config" ]]; then
  echo "full: ecppack of seed $committed"
  ecppack "$outdir/seed$committed/halo_top.config" "$outdir/halo_top.bit" || bitstream_status=$?
  echo "full: ecppack finished with status $bitstream_status"
else
  echo "full: seed $committed has no routed configuration to pack" >&2
  bitstream_status=1
fi

# check each seed's reports
declare -A check_status
for seed in "${seeds[@]}"; do
  status=0
  if [[ -f "$outdir/seed$seed/report.json" ]]; then
    echo "full: checking seed $seed"
    python3 "$flow/check_reports.py" --report "$outdir/seed$seed/report.json" \
      --log "$outdir/seed$seed/route.log" --excerpt "$outdir/seed$seed/excerpt.md" \
      --label "seed $seed" > "$outdir/seed$seed/check.txt" 2>&1 || status=$?
    cat "$outdir/seed$seed/check.txt"
    echo "full: crossing bounds of seed $seed"
    python3 scripts/crossing_check.py "$outdir/seed$seed/report.json" "$outdir/seed$seed/routed.json" \
      > "$outdir/seed$seed/crossings.txt" 2>&1 || status=$?
    cat "$outdir/seed$seed/crossings.txt"
  else
    echo "full: seed $seed has no report" >&2
    status=1
  fi
  check_status[$seed]=$status
done

# compute the external interface budgets of the committed seed
budget_status=0
if [[ -s "$outdir/seed$committed/routed.sdf" && -s "$outdir/seed$committed/routed.json" ]]; then
  echo "full: interface timing budgets of seed $committed"
  python3 scripts/io_budget.py --sdf "$outdir/seed$committed/routed.sdf" \
    --netlist "$outdir/seed$committed/routed.json" --label "commit ${commit:0:8}, seed $committed" \
    --out "$outdir/seed$committed/io_budget.md" > "$outdir/seed$committed/io_budget.txt" 2>&1 || budget_status=$?
  sed -n 's/^io_budget:/  io_budget:/p' "$outdir/seed$committed/io_budget.txt"
  ((budget_status == 0)) || tail -n 5 "$outdir/seed$committed/io_budget.txt"
else
  echo "full: seed $committed has no routed SDF or netlist for the interface budgets" >&2
  budget_status=1
fi

# draw the committed seed's placement
if [[ -f "$outdir/seed$committed/routed.json" ]]; then
  floorplan_option=()
  [[ ! -f "$outdir/seed$committed/floorplan.txt" ]] || floorplan_option=(--floorplan "$outdir/seed$committed/floorplan.txt")
  python3 scripts/placement_png.py "$outdir/seed$committed/routed.json" "$outdir/placement.png" \
    "${floorplan_option[@]}" | tee "$outdir/placement.txt"
fi

# decide: the committed seed and one other must pass
summary="$outdir/summary.txt"
{
  echo "full: commit $commit, run time $(elapsed $start)"
  for seed in "${seeds[@]}"; do
    echo "full: seed $seed route status ${route_status[$seed]}, check status ${check_status[$seed]}, route time $(cat "$outdir/seed$seed/route.seconds" 2>/dev/null || echo unknown) s"
    grep -h "^check: summary" "$outdir/seed$seed/check.txt" 2>/dev/null | sed "s/^check: summary/full: seed $seed/" || true
  done
  echo "full: ecppack status $bitstream_status"
  echo "full: interface budget status $budget_status"
} | tee "$summary"
others_passed=0
for seed in "${seeds[@]:1}"; do
  ((check_status[$seed] == 0)) && others_passed=$((others_passed + 1))
done
if ((check_status[$committed] != 0 || others_passed == 0 || bitstream_status != 0 || budget_status != 0)); then
  echo "full: FAILED (committed seed check ${check_status[$committed]}, $others_passed other seeds passed, ecppack $bitstream_status, interface budgets $budget_status)" | tee -a "$summary"
  exit 1
fi
echo "full: passed" | tee -a "$summary"
