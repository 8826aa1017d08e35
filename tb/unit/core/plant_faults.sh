#!/usr/bin/env bash
# Planted faults in the core units
#
# usage: tb/unit/core/plant_faults.sh BUILD_DIR
# Each fault is applied by sed to a copy of one RTL file, the unit's
# testbench is built on the copy, and the testbench must fail. Exit status is
# 1 when a fault does not apply, a build fails or a testbench passes a fault.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build="${1:?usage: $0 BUILD_DIR}"
mkdir -p "$build"

flags=(--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1)
library=(rtl/halo_pkg.sv rtl/lib/async_fifo.sv rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv)
status=0

# name | file | sed expression | testbench | other sources, with no "|" in any field
faults=(
  "late-drop|rtl/core/receive_buffer.sv|s/broken_close\[b\] = !take_link_up \&\& bank_busy\[b\] \&\& !bank_closed\[b\] \&\& /broken_close[b] = !take_link_up \&\& bank_busy[b] \&\& /|tb_receive_buffer|rtl/core/rxbuf_bins.sv"
  "ecc-status|rtl/core/home_store.sv|s/queue_record\[HS_ECC\]        = 1'b1;/queue_record[HS_ECC]        = 1'b0;/|tb_home_store|rtl/core/store_secded.sv"
  "early-trailer|rtl/core/output_port.sv|s/home_ended \&\& \&face_ended \&\& room/home_ended \&\& face_ended[0] \&\& room/|tb_output_port|"
  "no-realign|rtl/core/cbus_rx_port.sv|s/if (locked \&\& idle_now \&\& idle_seen\[2\] \&\& phase != 2'd2) begin/if (1'b0) begin/|tb_cbus|sim/ecp5/IFS1P3BX.v sim/ecp5/ODDRX1F.v rtl/core/cbus_tx_port.sv"
  "bin-lookup|rtl/core/rxbuf_bins.sv|s/ENGINE_ENTRY: if (!lookup) engine <= ENGINE_WAIT;/ENGINE_ENTRY: engine <= ENGINE_WAIT;/|tb_receive_buffer|rtl/core/receive_buffer.sv"
  "slot-reset|rtl/core/cbus_tx_port.sv|s/beat <= beat == 2'd2 ? 2'd0 : beat + 2'd1;/beat <= rst ? 2'd0 : beat == 2'd2 ? 2'd0 : beat + 2'd1;/|tb_cbus|sim/ecp5/IFS1P3BX.v sim/ecp5/ODDRX1F.v rtl/core/cbus_rx_port.sv"
  "lost-step|rtl/core/home_store.sv|s/assign open_lost     = open_request \&\& order_room \&\& !open_bank;/assign open_lost     = 1'b0;/|tb_home_store|rtl/core/store_secded.sv"
  "toggle-reset|rtl/lib/pulse_sync.sv|s/if (src_pulse \&\& !src_rst) src_toggle <= ~src_toggle;/if (src_rst) src_toggle <= 1'b0; else if (src_pulse) src_toggle <= ~src_toggle;/|tb_pulse_sync|"
)

for entry in "${faults[@]}"; do
  IFS='|' read -r name file expression bench others <<<"$entry"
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
  sources=()
  for source in "${library[@]}" $others; do
    [[ "$source" == "$file" ]] || sources+=("$source")
  done
  if ! verilator "${flags[@]}" --top-module "$bench" -Mdir "$dir/obj" -o sim "${sources[@]}" \
       "$dir/$(basename "$file")" "tb/unit/core/$bench.sv" >"$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "plant: $name did not build"
    status=1
    continue
  fi

  # the testbench must fail
  if "$dir/obj/sim" >"$dir/run.log" 2>&1; then
    echo "plant: $name MISSED, the testbench passed"
    status=1
  else
    grep -m 3 -E "ERROR|FAIL" "$dir/run.log" | sed 's/^/plant:   /'
    echo "plant: $name caught"
  fi
done

if ((status)); then echo "plant: FAILED"; else echo "plant: every fault caught"; fi
exit $status
