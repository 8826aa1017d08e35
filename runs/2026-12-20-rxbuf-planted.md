# Receive buffer and filter planted faults for the new checks

The receive buffer testbench gained checks of the snapshot read port, the
bank state outputs, the statistics pulses and the bins kept after a free.
Each check was run once against a planted bad input and seen to fail.

## Receive buffer

Command: `make rxbuf-planted` (commit 33459bd RTL and testbench, with the
testbench built by the `tb_receive_buffer` rule of the core fragment, three
readers on face 2). Each run passes `+plant=NAME`, which changes what the
checks see of one output, and the target requires a failing run whose log
holds the named check's message.

| Plant | Bad input | First error |
|---|---|---|
| snap_record | bit 0 of the 100th compared snapshot answer flipped | `snapshot read of bank 0 address 165 gave ...c3, expected ...c2` |
| snap_lost | the 50th snapshot answer ignored | `snapshot read of bank 0 address 44 not answered` |
| snap_hold | `snap_read_ready` hidden from the 500th request until it has waited 9 cycles | `a snapshot request waited 10 cycles, more than 8` |
| opened_pulse | `bank_opened` hidden from the third pulse on | `3 bank_opened pulses for 77 steps` |
| bank_state | `bank_fill` read one high at the third step end a reader takes | `reader 1 took the end of step 1, bank 1 shows step 1, fill 51, closed 1` |
| overflow_pulse | `stat_overflow_drop` hidden | `overflow_count 0, expected 6` |
| broken_pulse | the second `stat_broken` pulse of a two-bank link drop hidden | `1 stat_broken pulses for two broken banks` |
| bins_kept | `bin_complete` low for one cycle after both banks freed | `bank 0 bins fell without an open` |
| bin_pointer | the 18th atom of a walk fetched at its pointer XOR 1 | `bank 0 cell 87: snapshot read of pointer 513 gave ..., expected ...` |

```
rxbuf-planted: snap_hold caught, ERROR: a snapshot request waited 10 cycles, more than 8
rxbuf-planted: broken_pulse caught, ERROR: 1 stat_broken pulses for two broken banks
rxbuf-planted: passed, every planted fault was caught
```

The plants act on the testbench's view of the outputs. A first attempt
forced the design's own registers (`broken_second`, `stat_broken`) with
`force` statements under a plusarg. Verilator 5.046 then changed the
forced register even in runs that never executed the `force` (the second
`stat_broken` pulse vanished), so that form was dropped.

The unplanted runs of the same build passed with 1, 3 and 5 readers. With
three readers: 2,798 snapshot reads, 1,006 compared in the snapshot
section, 3 stale after a reopen, longest wait 8 cycles, 15,098 records
checked.

## Filter drop pulse

The filter's `stat_filter_dropped` pulses once a cycle, and a second drop in
the same cycle waits in a count. The bench adds the waiting count to the
pulses and checks the sum against the model as before, and fails when a
drop is still waiting at the end. The filter test reports between 2 and 18
cycles with a drop waiting per face on seed 1, so the case occurs.

Planted by hand on a copy of `rtl/core/stage_filter.sv` at 33459bd, with the
pulse driven by this cycle's drops alone (`stat_filter_dropped <=
discarded_atom || write_drop;`), which loses the second of two drops in one
cycle. The filter test, built as in `make filter-fault`, failed on seed 1:

```
ERROR cycle 10386: face 3: dropped_count rose by 65535 in one cycle
ERROR cycle 10651: face 3: dropped_count 50 at the close of step 0, 51 atoms missing up to it and 2 taken since
```

This plant is not in a make target, because each filter build takes about
half a minute and `make filter-fault` already builds one.
