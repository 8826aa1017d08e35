#!/usr/bin/env bash
# Planted faults in the home store and the snapshot unit
#
# usage: tb/unit/core/home_snapshot_faults.sh BUILD_DIR [NAME...]
# Each fault is applied by sed to a copy of one RTL file, the testbench is
# built on the copy with its own options, and it must fail. Exit status is 1
# when a fault does not apply, a build fails or a testbench passes a fault.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build="${1:?usage: $0 BUILD_DIR [NAME...]}"
shift
mkdir -p "$build"

flags=(--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1)
library=(rtl/halo_pkg.sv rtl/lib/async_fifo.sv rtl/lib/pulse_sync.sv rtl/lib/reset_sync.sv
         rtl/lib/sync_bit.sv)
home=(rtl/core/store_secded.sv rtl/core/home_store.sv)
snapshot=(rtl/core/snapshot_port_slice.sv rtl/core/snapshot_stream.sv rtl/core/snapshot_unit.sv)
receive=(rtl/core/rxbuf_bins.sv rtl/core/receive_buffer.sv)
status=0

# name | file | sed expression | testbench | build options | run arguments
faults=(
  "index-forward|rtl/core/home_store.sv|s/match_prior <= write_last \&\& last_key == op1_key;/match_prior <= 1'b0;/|tb_home_store||"
  "index-scrub|rtl/core/home_store.sv|s/else if (op0_kind == OP_SCRUB)/else if (1'b0)/|tb_home_store|-GTAG_W=2|+tag_wrap_only"
  "snap-bank|rtl/core/home_store.sv|s/assign odd_address     = snap_take \&\& snap_read_bank ?/assign odd_address     = snap_take ?/|tb_home_store||"
  "snap-ecc|rtl/core/home_store.sv|s/snap_data_record   <= snap_corrected;/snap_data_record   <= snap4_record;/|tb_home_store||"
  "lost-break|rtl/core/home_store.sv|s/if (open_lost \&\& rec_step(take_record) != tail_next)/if (1'b0)/|tb_home_store||"
  "order-depth|rtl/core/home_store.sv|s/localparam int ORDER     = 4;/localparam int ORDER     = 3;/|tb_home_store||"
  "reopen-ignored|rtl/core/snapshot_unit.sv|s/end else if (phase != WAIT_STEP \&\& .(pending \& source_opened)) begin/end else if (1'b0) begin/|tb_snapshot_unit||"
  "moved-on|rtl/core/snapshot_unit.sv|s/assign ahead = pick_gap != '0 \&\& !pick_gap\[STEP_W-1\];/assign ahead = 1'b0;/|tb_snapshot_unit||"
  "no-step|rtl/core/snapshot_unit.sv|s/if (trailer_seen .. closed_valid) begin/if (1'b1) begin/|tb_snapshot_unit||"
  "busy-start|rtl/core/snapshot_unit.sv|s/            if (busy .. bad_control)$/            if (bad_control)/|tb_snapshot_unit||"
  "cell-filter|rtl/core/snapshot_unit.sv|s/if (filter \&\& (number_cell/if (1'b0 \&\& (number_cell/|tb_snapshot_unit||"
  "reset-end|rtl/core/snapshot_stream.sv|s/assign abort_emit   = !move \&\& abort_send \&\& stream_open;/assign abort_emit   = 1'b0;/|tb_snapshot_unit||"
  "cell-ready|rtl/core/home_store.sv|s/assign cell_ready = !take_valid;/assign cell_ready = 1'b1;/|tb_snapshot_home||"
  "bins-unchecked|rtl/core/snapshot_unit.sv|s/pick_bins   <= source != 3'(HOME) \&\& bins_ready\[source\]\[bank\];/pick_bins   <= source != 3'(HOME);/|tb_snapshot_receive||"
  "port-queue|rtl/core/snapshot_port_slice.sv|s/parameter int DEPTH     = 8/parameter int DEPTH     = 2/|tb_snapshot_unit||"
)

for entry in "${faults[@]}"; do
  IFS='|' read -r name file expression bench options arguments <<<"$entry"
  if (($#)) && [[ " $* " != *" $name "* ]]; then continue; fi
  dir="$build/$name"
  mkdir -p "$dir"
  echo "plant: $name in $file, testbench $bench"

  # apply the fault to a copy
  sed "$expression" "$file" >"$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "plant: $name did not apply"
    status=1
    continue
  fi

  # build the testbench on the copy
  case "$bench" in
    tb_home_store) units=("${home[@]}") ;;
    tb_snapshot_home) units=("${home[@]}" "${snapshot[@]}") ;;
    tb_snapshot_receive) units=("${receive[@]}" "${snapshot[@]}") ;;
    *) units=("${snapshot[@]}") ;;
  esac
  sources=()
  for source in "${library[@]}" "${units[@]}"; do
    [[ "$source" == "$file" ]] && sources+=("$dir/$(basename "$file")") || sources+=("$source")
  done
  # shellcheck disable=SC2086
  if ! verilator "${flags[@]}" $options --top-module "$bench" -Mdir "$dir/obj" -o sim "${sources[@]}" \
       "tb/unit/core/$bench.sv" >"$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "plant: $name did not build"
    status=1
    continue
  fi

  # the testbench must fail
  # shellcheck disable=SC2086
  if timeout 600 "$dir/obj/sim" $arguments >"$dir/run.log" 2>&1; then
    echo "plant: $name MISSED, the testbench passed"
    status=1
  else
    grep -m 3 -E "ERROR|FAIL" "$dir/run.log" | sed 's/^/plant:   /'
    echo "plant: $name caught"
  fi
done

if ((status)); then echo "plant: FAILED"; else echo "plant: every fault caught"; fi
exit $status
