#!/usr/bin/env bash
# Packing, placement and routing on the device
#
# usage: flow/pnr.sh pack|route OUTDIR NETLIST.json LPF [SEED]
# PNR_OPTIONS adds options to nextpnr-ecp5 in route mode (default --placer static).
# PNR_FLOORPLAN names the script run before placement in route mode (default
# flow/floorplan.py, none when empty). PNR_TIMEOUT limits each nextpnr run
# (default 5400 s).
# Exit status is 0 when the run completes and meets timing, 2 when it completes
# with a timing miss and 1 on any other failure.
set -euo pipefail
source "$(dirname "$0")/common.sh"

mode="$1"
outdir="$2"
netlist="$3"
constraints="$4"
seed="${5:-1}"
for tool in nextpnr-ecp5 timeout; do
  command -v "$tool" >/dev/null || { echo "$mode: missing tool $tool" >&2; exit 1; }
done
mkdir -p "$outdir"

# set the options of each mode
device=(--85k --package CABGA554 --speed 8 --lpf "$constraints")
inputs=("$0" "$netlist" "$constraints")
case "$mode" in
  pack)
    options=(--pack-only)
    outputs=("$outdir/report.json")
    ;;
  route)
    read -r -a options <<< "${PNR_OPTIONS:---placer static}"
    options+=(--seed "$seed" --detailed-timing-report --write "$outdir/routed.json" --textcfg "$outdir/halo_top.config"
              --sdf "$outdir/routed.sdf")
    outputs=("$outdir/report.json" "$outdir/routed.json" "$outdir/halo_top.config" "$outdir/routed.sdf")
    floorplan="${PNR_FLOORPLAN-$(dirname "$0")/floorplan.py}"
    if [[ -n "$floorplan" ]]; then
      [[ -f "$floorplan" ]] || { echo "route: missing floorplan $floorplan" >&2; exit 1; }
      options+=(--pre-place "$floorplan")
      inputs+=("$floorplan")
      export FLOORPLAN_SUMMARY="$outdir/floorplan.txt"
      outputs+=("$FLOORPLAN_SUMMARY")
    fi
    ;;
  *)
    echo "pnr: unknown mode $mode" >&2
    exit 1
    ;;
esac

# skip when neither the netlist, the constraints nor the settings changed
hash=$(inputs_hash "${inputs[@]}" -- "$(nextpnr-ecp5 --version 2>&1)" "${device[*]}" "${options[*]}")
if stage_current "$outdir/$mode.stamp" "$hash" "${outputs[@]}" && [[ -f "$outdir/$mode.status" ]]; then
  echo "$mode: up to date in $outdir (status $(cat "$outdir/$mode.status"))"
  exit "$(cat "$outdir/$mode.status")"
fi
rm -f "$outdir/$mode.stamp" "$outdir/$mode.status" "${outputs[@]}"

echo "$mode: nextpnr-ecp5 ${options[*]} on $netlist"
start=$SECONDS
status=0
timeout_seconds="${PNR_TIMEOUT:-5400}"
timeout "$timeout_seconds" nextpnr-ecp5 "${device[@]}" --json "$netlist" "${options[@]}" \
  --report "$outdir/report.json" -l "$outdir/$mode.log" -q > "$outdir/$mode.out" 2>&1 || status=$?
echo "$mode: nextpnr finished in $(elapsed $start) with status $status"
echo "$((SECONDS - start))" > "$outdir/$mode.seconds"
if ((status == 124)); then
  echo "$mode: nextpnr timed out after $timeout_seconds s, see $outdir/$mode.log" >&2
  exit 1
fi

# accept a non-zero status only when timing failures are its sole errors
errors=$(grep -E '^ERROR' "$outdir/$mode.log" || true)
other_errors=$(printf '%s\n' "$errors" | grep -v -E '^ERROR: Max frequency for clock .*FAIL at|^$' || true)
if [[ -n "$other_errors" ]]; then
  printf '%s\n' "$other_errors" >&2
  echo "$mode: nextpnr failed, see $outdir/$mode.log" >&2
  exit 1
fi
if ((status != 0)) && [[ -z "$errors" ]]; then
  echo "$mode: nextpnr exited with status $status and no error line, see $outdir/$mode.log" >&2
  exit 1
fi
for output in "${outputs[@]}"; do
  [[ -s "$output" ]] || { echo "$mode: nextpnr wrote no $output" >&2; exit 1; }
done
grep -E 'Max frequency for clock|Hold/min time violation' "$outdir/$mode.log" | tail -n 20 | sed 's/^/  /' || true
[[ ! -f "$outdir/floorplan.txt" ]] || sed 's/^/  floorplan /' "$outdir/floorplan.txt"

result=0
[[ -z "$errors" ]] || result=2
echo "$result" > "$outdir/$mode.status"
echo "$hash" > "$outdir/$mode.stamp"
exit "$result"
