#!/usr/bin/env bash
# Planted bad inputs for the output port and pulse crossing checks
#
# usage: tb/unit/core/output_plant.sh BUILD_DIR [NAME...]
# Each row runs a testbench on a planted fault, either a sed expression on a
# copy of one RTL file or a plusarg that makes the testbench drive a bad
# input. The run must fail with the named check's message. Exit status is 1
# when a fault does not apply, a build fails, or a run passes or fails
# another way. Names pick rows, so that make can run rows side by side, and
# --list prints the names.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build="${1:?usage: $0 BUILD_DIR [NAME...]}"
shift

flags=(--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1)
library=(rtl/halo_pkg.sv rtl/lib/async_fifo.sv rtl/lib/pulse_sync.sv rtl/lib/reset_sync.sv
         rtl/lib/sync_bit.sv)
status=0

# name | testbench | file | sed expression | plusarg | message the run must print
plants=(
  "log-latency|tb_output_port|rtl/core/output_port.sv|s/step_age <= event_age\[event_head\];/step_age <= LATENCY_W'(1);/||ERROR: log latency of step"
  "log-face-count|tb_output_port|rtl/core/output_port.sv|s/face_count\[control_face\] <= supervisor_close ? '0 : rec_count(control_taken);/face_count[control_face] <= rec_count(control_taken);/||ERROR: log face 1 count of step 2 is 10"
  "silent-drop|tb_output_port|rtl/core/output_port.sv|s/stat_event_drop <= event_drop \&\& !rst;/stat_event_drop <= 1'b0;/||got no trailer and no drop was flagged"
  "no-lost-trailer|tb_output_port|rtl/core/output_port.sv|s/\&\& lost_pending;/\&\& 1'b0;/||is still without a trailer"
  "trailer-hold|tb_output_port|rtl/core/output_port.sv|s/!control_held \&\& !pick_valid \&\& /!control_held \&\& /||ERROR: held last atom"
  "late-home-end|tb_output_port|rtl/core/output_port.sv|s/state == OUT_RUN \&\& home_ended \&\& \&face_ended/state == OUT_RUN \&\& \&face_ended/||ERROR: trailer of step 410 sent before its home end"
  "lost-number|tb_output_port|rtl/core/output_port.sv|s/if (event_drop \&\& !step_end) begin/if (event_drop \&\& !step_end \&\& !lost_pending) begin/||ERROR: storm: lost-step trailer of step"
  "home-protocol-bit|tb_output_port|rtl/core/output_port.sv|s/bits\[TS_PROTOCOL\]   = status\[HS_PROTOCOL\];/bits[TS_PROTOCOL]   = 1'b0;/||ERROR: status walk"
  "step-wrap|tb_output_port|rtl/core/output_port.sv|s/head_older\[f\]      <= age != '0 \&\& !age\[STEP_W-1\];/head_older[f]      <= rec_step(stage_record[f]) < current_step;/||ERROR: step number wrap"
  "same-face|tb_output_port|rtl/core/output_port.sv|s/if (!picked \&\& send_ok\[f\] \&\& 3'(f) > last_face) begin/if (!picked \&\& send_ok[f] \&\& 3'(f) >= last_face) begin/||served twice while face"
  "log-hold|tb_output_port|rtl/core/output_port.sv|s/    if (trailer_leaving) begin/    if (out_valid \&\& out_ready) begin/||ERROR: step log ports changed without log_valid"
  "protocol-burst|tb_output_port|||+burst_protocol|ERROR: bound broken"
  "close-pulses|tb_pulse_sync|||+close_pulses|ERROR: tb_pulse_sync.dut: pulse sent before the destination took the previous one"
)

if [[ "$build" == --list ]]; then
  for entry in "${plants[@]}"; do echo "${entry%%|*}"; done
  exit 0
fi
mkdir -p "$build"

ran=0
for entry in "${plants[@]}"; do
  IFS='|' read -r name bench file expression plusarg message <<<"$entry"
  if (($# > 0)) && [[ " $* " != *" $name "* ]]; then continue; fi
  ran=$((ran + 1))
  dir="$build/$name"
  mkdir -p "$dir"
  sources=("${library[@]}")
  [[ "$bench" == tb_output_port ]] && sources+=(rtl/core/output_port.sv)

  # apply the fault to a copy
  if [[ -n "$file" ]]; then
    echo "output-plant: $name, $file with sed, testbench $bench"
    sed "$expression" "$file" >"$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
      echo "output-plant: $name did not apply"
      status=1
      continue
    fi
    kept=()
    for source in "${sources[@]}"; do
      [[ "$source" == "$file" ]] || kept+=("$source")
    done
    sources=("${kept[@]}" "$dir/$(basename "$file")")
  else
    echo "output-plant: $name, testbench $bench with $plusarg"
  fi

  # build the testbench
  if ! verilator "${flags[@]}" --top-module "$bench" -Mdir "$dir/obj" -o sim "${sources[@]}" \
       "tb/unit/core/$bench.sv" >"$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "output-plant: $name did not build"
    status=1
    continue
  fi

  # the run must fail with the check's message
  "$dir/obj/sim" $plusarg >"$dir/run.log" 2>&1
  code=$?
  if ((code == 0)); then
    echo "output-plant: $name MISSED, the testbench passed"
    status=1
  elif ! grep -qF "$message" "$dir/run.log"; then
    grep -m 3 -E "ERROR|FAIL" "$dir/run.log" | sed 's/^/output-plant:   /'
    echo "output-plant: $name failed without the message \"$message\""
    status=1
  else
    grep -m 2 -F "$message" "$dir/run.log" | sed 's/^/output-plant:   /'
    echo "output-plant: $name caught"
  fi
done

if ((ran != ($# > 0 ? $# : ${#plants[@]}))); then
  echo "output-plant: $ran rows ran, a name is unknown"
  status=1
fi
if ((status)); then echo "output-plant: FAILED"; else echo "output-plant: $ran of ${#plants[@]} plants caught"; fi
exit $status
