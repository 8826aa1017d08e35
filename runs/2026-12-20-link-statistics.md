# Link statistics pulses, enable and forced retrain

Commit fc76f81 replaced the link port's three saturating 16-bit counters
with eight one-cycle core pulses (`stat_frame_sent`, `stat_frame_received`,
`stat_crc_error`, `stat_retransmit`, `stat_retrain`, `stat_credit_stall`,
`stat_record_sent`, `stat_record_received`) and added the ctrl-domain
inputs `ctrl_clk`, `enable` and `retrain`. The five sclk events cross in
`rtl/link/link_events.sv` as 3-bit Gray counts, which core follows one step
a cycle, so events never merge. The earlier `pulse_sync` crossing merged
events less than three core cycles apart.

## Unit testbench, commit 580372f

Command `make link-test`, 105 s on this machine while other jobs ran. The
three runs and the eight scenarios passed, as they did on fc76f81, ff65db5,
e5de343 and cd9de82 (the same figures on cd9de82). Lines of run 1:

```
tb_link: burst of 4 retransmit events at A in consecutive sclk cycles, 4 core pulses
tb_link: A disabled for 120 us, held in START 1, link up seen 0, B link up 0, retrains A 0 B 1
tb_link: relock after enable, link up after 57.9 us
tb_link: relock after a forced retrain, link up after 60.4 us
tb_link: forced retrain, retrains A 1 B 1
tb_link: clean run, frames A to B 38 sent 38 received, B to A 38 sent 38 received
tb_link: link events at A: 1602 1578 13 22 4, at most 4 and 1 steps in flight at A and B
tb_link: B sent 34238 received 5168 stalled 40170, pulses 34238 5168 40170
tb_link: PASS
```

| Check | Run 1 | Run 2 | Run 3 |
|---|---|---|---|
| core pulses for a burst of four retransmit events | 4 | 4 | 4 |
| most crossing steps in flight, port A / port B | 4 / 1 | 4 / 1 | 4 / 1 |
| port A pulses equal its link events, five kinds | yes | yes | yes |
| port B record pulses against its own counts (sent, received) | 34,238 of 34,238, 5,168 of 5,168 | 34,841 of 34,842, 5,200 of 5,200 | 34,646 of 34,647, 5,128 of 5,128 |
| frames sent and received in 30 µs, each way | 38 and 38 | 38 and 38 | 38 and 38 |
| relock after `enable` rises | 57.9 µs | 57.8 µs | 58.1 µs |
| relock after a forced retrain | 60.4 µs | 60.9 µs | 60.4 µs |
| retrains counted at A for one forced retrain | 1 | 1 | 1 |

Port A was held in START for the whole 120 µs of `enable` low, never came
up, counted no retrain, and ignored a forced retrain sent in the middle of
that time. Port B lost its link and counted one retrain. Port B's record
pulses fell one short on runs 2 and 3, because its core was reset in
mid-traffic and the reset took the pulse of the last cycle before it. The
testbench accepts one short for that port and none for port A.

The burst is forced on the protocol's `retransmit` flop for three negedge
to negedge periods of sclk, and the testbench counts the events that the
flop holds at sclk edges (four, since the forced value stays until the
protocol next writes the flop).

## Planted fault

Command `make link-stat-fault`. The target copies `rtl/link/*.sv`, makes
the core side of `link_events` jump to the synchronized count
(`seen[e] <= core_count[e]`) instead of stepping after it, so that events
that arrive together give one pulse, and runs the testbench with seed 1
and skew draw 1. It passes only when the testbench fails. Output on
cd9de82 and again on 580372f (the tree of fc76f81 failed the same checks,
with 17 pulses for 18 steps):

```
tb_link: FAIL A event 3: 19 core pulses for 20 steps at 817205000
tb_link: burst of 4 retransmit events at A in consecutive sclk cycles, 3 core pulses
tb_link: FAIL one core pulse for each event of the burst
tb_link: FAIL A's pulses of link event 3 equal its events
tb_link: FAIL statistics crossing
link-stat-fault: the testbench caught the planted fault
```

The per-cycle check, the burst check and the end-of-run count all catch
it. Without the burst, frames and the other events come far enough apart
that the faulty crossing would pass, so the burst is what makes the check
see merging at all.

## Not checked

* Only the merging fault was planted. A crossing that loses or adds a
  whole event would fail the same checks, but that was not run.
* The testbench reads the counts inside `link_events` to check the steps,
  so renaming them breaks the testbench build.
* The top-level testbench still reads the removed counters
  (`crc_error_count`, `retransmit_count`, `retrain_count`), and the top
  level still connects them, so neither builds until both move to the
  pulses.
