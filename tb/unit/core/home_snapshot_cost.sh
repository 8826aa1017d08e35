#!/usr/bin/env bash
# Synthesized cost of the home cell index, the store's snapshot port and the snapshot unit
#
# usage: tb/unit/core/home_snapshot_cost.sh BUILD_DIR
# The home store is synthesized whole and in two copies, one whose cell index
# gives no answers and one whose snapshot port takes no request, so synthesis
# removes that part. The differences are the parts' costs. The snapshot unit
# is synthesized whole, with one answer input only, and its buffer with the
# output stage alone. Exit status is 1 when a copy does not apply or a
# synthesis fails.
set -uo pipefail
cd "$(dirname "$0")/../../.."
build="${1:?usage: $0 BUILD_DIR}"
mkdir -p "$build"
export TMPDIR=/tmp
status=0

# name | sed expressions separated by ";"
variants=(
  "whole|"
  "no-index|s/assign cell_ready = !take_valid;/assign cell_ready = 1'b0;/;s/    cell_valid   <= op2_valid \&\& /    cell_valid   <= 1'b0 \&\& /;s/    cell_pointer <= op2_kind == OP_WALK ? next_held : base_head;/    cell_pointer <= '0;/;s/    cell_count   <= op2_kind == OP_LOOKUP \&\& current ? base_count : '0;/    cell_count   <= '0;/;s/    if (op2_writes)$/    if (1'b0)/;s/    if (op2_valid \&\& op2_kind == OP_INSERT)$/    if (1'b0)/"
  "no-snapshot-port|s/assign snap_take       = snap_read_valid \&\& snap_read_ready;/assign snap_take       = 1'b0;/;s/    snap_data_valid    <= snap4_valid \&\& !rst;/    snap_data_valid    <= 1'b0;/;s/    snap_data_record   <= snap_corrected;/    snap_data_record   <= '0;/"
)

count() {
  grep -E "^ +[0-9]+ +$2\$" "$1" | awk '{print $1}' | head -1
}

for entry in "${variants[@]}"; do
  IFS='|' read -r name expressions <<<"$entry"
  copy="$build/home_store_$name.sv"
  sed "$expressions" rtl/core/home_store.sv >"$copy"
  if [[ -n "$expressions" ]]; then
    changed=$(diff "$copy" rtl/core/home_store.sv | grep -c '^<')
    wanted=$(($(grep -o ';s/' <<<"$expressions" | wc -l) + 1))
    if ((changed != wanted)); then
      echo "cost: $name changed $changed lines, expected $wanted"
      status=1
      continue
    fi
  fi
  echo "cost: synthesizing the home store, $name"
  if ! yosys -q -l "$build/$name.log" -p "read_slang --top home_store rtl/halo_pkg.sv \
       rtl/core/store_secded.sv $copy; synth_ecp5 -top home_store; tee -q -o $build/$name.stat stat" \
       >/dev/null; then
    echo "cost: synthesis of $name failed"
    status=1
    continue
  fi
done

# The snapshot unit whole, without its answer multiplexer (every face answer
# taken from the home store), and its buffer with the output stage alone
sed 's/      data_record = face_data_record\[source\];/      data_record = home_port_data_record;/' \
  rtl/core/snapshot_unit.sv >"$build/snapshot_unit_one_answer.sv"
if cmp -s rtl/core/snapshot_unit.sv "$build/snapshot_unit_one_answer.sv"; then
  echo "cost: the one-answer copy did not apply"
  status=1
fi
for entry in snapshot_unit:rtl/core/snapshot_unit.sv \
             snapshot_unit_one_answer:$build/snapshot_unit_one_answer.sv \
             snapshot_stream:rtl/core/snapshot_unit.sv; do
  name=${entry%%:*}
  unit=${entry#*:}
  top=${name%_one_answer}
  echo "cost: synthesizing $name"
  if ! yosys -q -l "$build/$name.log" -p "read_slang --top $top rtl/halo_pkg.sv \
       rtl/lib/async_fifo.sv rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv rtl/lib/pulse_sync.sv \
       rtl/core/snapshot_port_slice.sv rtl/core/snapshot_stream.sv $unit; synth_ecp5 -top $top; \
       tee -q -o $build/$name.stat stat" >/dev/null; then
    echo "cost: synthesis of $name failed"
    status=1
  fi
done

# report
printf 'cost: %-26s %7s %7s %7s %7s\n' part LUT4 FF DP16KD DPR16X4
for name in whole no-index no-snapshot-port; do
  stat="$build/$name.stat"
  [[ -f "$stat" ]] || continue
  printf 'cost: %-26s %7s %7s %7s %7s\n' "home store $name" "$(count "$stat" LUT4)" \
    "$(count "$stat" TRELLIS_FF)" "$(count "$stat" DP16KD)" "$(count "$stat" TRELLIS_DPR16X4)"
done
for top in snapshot_unit snapshot_unit_one_answer snapshot_stream; do
  stat="$build/$top.stat"
  [[ -f "$stat" ]] || continue
  printf 'cost: %-26s %7s %7s %7s %7s\n' "$top" "$(count "$stat" LUT4)" \
    "$(count "$stat" TRELLIS_FF)" "$(count "$stat" DP16KD)" "$(count "$stat" TRELLIS_DPR16X4)"
done
exit $status
