#!/usr/bin/env bash
# Planted faults in the register units
#
# usage: tb/unit/ctrl/plant_faults.sh BUILD_DIR [FAULT...]
# Each fault is applied by sed to a copy of one RTL file, the testbench is
# built on the copy with Icarus, and it must fail with the named check.
# Three faults run side by side. Exit status is 1 when a fault does not
# apply, a build fails, or a testbench passes the fault or misses the check.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build="${1:?usage: $0 BUILD_DIR [FAULT...]}"
shift
chosen=("$@")
mkdir -p "$build"

for tool in iverilog vvp sed; do
  command -v "$tool" >/dev/null || { echo "plant: missing tool $tool"; exit 1; }
done

registers=(rtl/halo_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/lib/sync_bit.sv rtl/ctrl/register_block.sv
           rtl/ctrl/register_bridge.sv rtl/core/core_registers.sv tb/unit/ctrl/tb_registers.sv)
supervisor=(sim/ecp5/EHXPLLL.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v rtl/halo_pkg.sv
            rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/clock_gen.sv
            rtl/ctrl/event_crossing.sv rtl/ctrl/reference_monitor.sv rtl/ctrl/link_clock_control.sv
            rtl/ctrl/register_block.sv rtl/ctrl/supervisor.sv tb/unit/ctrl/tb_supervisor.sv)

# name # file # sed expression # testbench # the check that must fail, with no "#" in any field
faults=(
  "answer-tag#rtl/ctrl/register_bridge.sv#s/if (answer_edge \&\& answer_tag == request_tag) begin/if (answer_edge) begin/#tb_registers#the next request gets its own answer"
  "timeout-early#rtl/ctrl/register_bridge.sv#s/timer == TIMER_W'(TIMEOUT_CYCLES - 2)/timer == TIMER_W'(TIMEOUT_CYCLES - 40)/#tb_registers#timeout after"
  "stale-request#rtl/ctrl/register_bridge.sv#0,/request_seen        <= request_level;/s//request_seen        <= 1'b0;/#tb_registers#the failed write is not done after the reset"
  "clear-loses-event#rtl/core/core_registers.sv#s/pending\[group\]\[event_index\] <= 8'(group_event\[group\]\[event_index\]);/pending[group][event_index] <= take ? 8'(group_event[group][event_index]) : 8'd0;/#tb_registers#after a clear while every input counts"
  "live-high-word#rtl/core/core_registers.sv#s/else if (op2_valid \&\& !op2_scan \&\& op2_low \&\& op2_slot/else if (op2_valid \&\& (op2_low || op2_scan) \&\& op2_slot/#tb_registers#high word is the latched 0"
  "scanner-race#rtl/core/core_registers.sv#s/ \&\& !(op1_valid \&\& op1_scan \&\& op1_slot == host_slot);/;/#tb_registers#every aimed read lies between the model"
  "log-ring-of-8#rtl/core/core_registers.sv#s/log_memory\[log_head\[3:0\]\] <= /log_memory[{1'b0, log_head[2:0]}] <= /#tb_registers#the ring holds the last 16 reports"
  "snap-address#rtl/core/core_registers.sv#s/snap_bus_address    <= request_address\[5:0\];/snap_bus_address    <= {1'b0, request_address[4:0]};/#tb_registers#last snapshot address forwarded"
  "armed-write-loses#rtl/ctrl/register_block.sv#s/ADDR_WIDTH_ARMED: width_armed         <= bus_write_data\[0\];/ADDR_WIDTH_ARMED: width_armed         <= bus_write_data[0] \&\& !width_applied;/#tb_registers#wins over the hardware clear"
  "mdio-busy-gap#rtl/ctrl/register_block.sv#s/assign mdio_started = mdio_busy || start_shift != '0;/assign mdio_started = mdio_busy;/#tb_registers#mdio_status busy right after the command"
  "straps-followed#rtl/ctrl/register_block.sv#s/if (!rst \&\& straps_valid \&\& !node_captured) begin/if (!rst \&\& straps_valid) begin/#tb_registers#straps changed after the capture"
  "capture-too-early#rtl/ctrl/register_block.sv#s/assign straps_valid = strap_age\[1\];/assign straps_valid = 1'b1;/#tb_registers#node_number reads 0 and 2,047 on the other blocks"
  "rgmii-not-held#rtl/ctrl/register_block.sv#s/assign reset_hold = hold_setting | .*;/assign reset_hold = hold_setting;/#tb_registers#the RGMII domains are held before the node number is captured"
  "mac-low-byte#rtl/ctrl/register_block.sv#s/read_word = MAC_LOW | 32'(node_number);/read_word = MAC_LOW | 32'(node_number[7:0]);/#tb_registers#node_mac_low 48410[0-9a-f]* for node 1,234"
  "retrain-disabled#rtl/ctrl/supervisor.sv#s/link_retrain <= link_retrain_request \& link_enable_setting;/link_retrain <= link_retrain_request;/#tb_supervisor#a retrain write pulses each enabled face once"
  "width-requested#rtl/ctrl/supervisor.sv#s/width_active <= begin_seen_width;/width_active <= width_next;/#tb_supervisor#width_active keeps the width in use"
  "lock-wait-long#rtl/ctrl/link_clock_control.sv#s/WAIT_CYCLES    = 14_999;/WAIT_CYCLES    = 59_999;/#tb_supervisor#left link PLL RST by 301.32 us after present"
  "lock-wait-short#rtl/ctrl/link_clock_control.sv#s/WAIT_CYCLES    = 14_999;/WAIT_CYCLES    = 999;/#tb_supervisor#no left link PLL RST within the 300 us wait"
  "reset-every-return#rtl/ctrl/link_clock_control.sv#0,/state       <= LOCKING;/s//if (has_run) state <= RESET; else state <= LOCKING;/#tb_supervisor#no link PLL RST for a short reference loss"
  "reset-while-idle#rtl/ctrl/link_clock_control.sv#s/pll_reset     <= state == RESET || (state == IDLE \&\& !has_run);/pll_reset     <= state == RESET || state == IDLE;/#tb_supervisor#left link PLL RST pulse at least 1.02 ms ("
  "ctrl-reset-cuts-pulse#rtl/ctrl/link_clock_control.sv#s/if (state != RESET) state <= IDLE;/state <= IDLE;/#tb_supervisor#left link PLL RST pulse at least 1.02 ms through a reset of ctrl"
  "ctrl-reset-starts-pulse#rtl/ctrl/link_clock_control.sv#s/if (state != RESET) state <= IDLE;/if (has_run) state <= RESET; else state <= IDLE;/#tb_supervisor#no link PLL RST at a reset of ctrl"
  "ctrl-reset-keeps-count#rtl/ctrl/link_clock_control.sv#s/if (rst || state != RESET)/if (state != RESET)/#tb_supervisor#left RST held 1.02 ms from the release of ctrl's reset"
)

plant() {
  local name="$1" file="$2" expression="$3" bench="$4" expect="$5"
  local dir="$build/$name" copy sources=() source
  mkdir -p "$dir"
  copy="$dir/$(basename "$file")"

  # apply the fault to a copy
  sed "$expression" "$file" >"$copy"
  if cmp -s "$file" "$copy"; then
    echo "plant: $name did not apply"
    return 1
  fi

  # build the testbench on the copy
  if [[ "$bench" == tb_registers ]]; then
    sources=("${registers[@]}")
  else
    sources=("${supervisor[@]}")
  fi
  for source in "${!sources[@]}"; do
    [[ "${sources[$source]}" == "$file" ]] && sources[$source]="$copy"
  done
  if ! iverilog -g2012 -o "$dir/tb.vvp" "${sources[@]}" >"$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "plant: $name did not build"
    return 1
  fi

  # the testbench must fail, on the named check
  if vvp -n "$dir/tb.vvp" >"$dir/run.log" 2>&1; then
    echo "plant: $name MISSED, the testbench passed"
    return 1
  fi
  if ! grep -q "FAIL .*$expect" "$dir/run.log"; then
    grep -m 3 "FAIL" "$dir/run.log" | sed "s/^/plant: $name:   /"
    echo "plant: $name failed, but not on \"$expect\""
    return 1
  fi
  grep -m 3 "FAIL" "$dir/run.log" | sed "s/^/plant: $name:   /"
  echo "plant: $name caught"
}

# keep the named faults only, when some are named
if ((${#chosen[@]})); then
  kept=()
  for entry in "${faults[@]}"; do
    for name in "${chosen[@]}"; do
      [[ "${entry%%#*}" == "$name" ]] && kept+=("$entry")
    done
  done
  faults=("${kept[@]}")
fi

status=0
pids=()
for entry in "${faults[@]}"; do
  IFS='#' read -r name file expression bench expect <<<"$entry"
  echo "plant: $name in $file, testbench $bench"
  plant "$name" "$file" "$expression" "$bench" "$expect" >"$build/$name.out" 2>&1 &
  pids+=($!)

  # three at a time
  if ((${#pids[@]} == 3)); then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for entry in "${faults[@]}"; do
  IFS='#' read -r name _ <<<"$entry"
  cat "$build/$name.out"
done

if ((status)); then echo "plant: FAILED"; else echo "plant: every fault caught"; fi
exit $status
