# Full-size 3 × 3 × 3 torus of real top levels

Commit e3f6e1b, command:

    make tb-full-27 TB_JOBS=2 TB_FULL_27_LOGS=build/testbench/full-27-dry

The build is `tb_top` with 27 instances of `halo_top` (`-GNODES=27`), each
node with its own compute device model, host PHY and six channel models.
Every node writes back 2,048 uniformly placed home atoms a step without
stalls, R = L/5 (838,861), two steps 250 µs apart from 120 µs, in random
order (dense_random_3x3x3) and in cell order with z slowest
(dense_z_slowest_3x3x3). The machine ran other place and route,
coverage and CI jobs throughout, at a load average of 21 to 64 on 15 cores,
so the wall times below are those of a shared machine.

## Result

Both cases passed all 55 checks. On step 1 the relay equalled
the brute-force search on all 27 nodes, and all 54 trailers of each case were
complete with the exact halo, 3,171 to 3,428 records a node. All links of all
nodes were up with their peers ready at 102.3 µs, and no CRC error,
retransmission or retrain occurred. The z faces carried 644 to 770 records a
step and set the pace of the random order.

| Case | Checks | Latency, min to max | Halo a node | Wall time |
|---|---|---|---|---|
| dense_random_3x3x3 | 55 passed, 0 failed | 95.9 to 103.5 µs | 3,171 to 3,428 | 93.9 min |
| dense_z_slowest_3x3x3 | 55 passed, 0 failed | 114.4 to 124.1 µs | 3,171 to 3,428 | 97.0 min |

    PASS dense_random_3x3x3: 55 passed, 0 failed, 93.9 min, latency 95.9 to 103.5 us over 54 of 54 trailers (27 nodes, 2 steps), bound 150.0 us
    PASS dense_z_slowest_3x3x3: 55 passed, 0 failed, 97.0 min, latency 114.4 to 124.1 us over 54 of 54 trailers (27 nodes, 2 steps), bound 150.0 us

Link record rates over the span of each step, all 162 links and both steps:

| Case | x faces | y faces | z faces |
|---|---|---|---|
| dense_random_3x3x3 | 6.09 to 7.40 M/s | 7.50 to 9.38 M/s | 9.83 to 10.17 M/s |
| dense_z_slowest_3x3x3 | 6.18 to 7.54 M/s | 8.05 to 9.79 M/s | 10.03 to 10.27 M/s |

The two cases used 7,709 s of CPU time together (`/usr/bin/time`), about
64 minutes a case for 474 and 493 µs of simulated time, and a case process
peaked at 84 MB. The wall time was half again as long because the cases got
40 to 70 % of a core. Simulating up to the link training took about 3.5 s of
CPU time a microsecond, while the links trained and carried the halo about
8 to 9 s.

## Where the time went

The first run of the same cases on the same build, with every node on its
own oscillators, simulated 25 µs in 587 s of wall time at 82 % of a core, about 19 s of CPU
time a simulated microsecond. At that rate the 500 µs of two steps take
about 2.6 hours of CPU time. A main loop that counted its calls of `eval()`
gave about 36,000 time steps a simulated microsecond, because each node's
local oscillator, PLL_C outputs, compute device clock and PHY clocks put
their edges at their own times. perf on the running case gave:

    33.45 %  Vtb_top___024root___eval_act (19 parts)
    24.41 %  Vtb_top___024root___eval_triggers_vec__act (4 parts)
    10.13 %  Vtb_top___024root___eval_nba
     2.53 %  VlTriggerScheduler::resume
     2.46 %  VlTriggerScheduler::moveToResumeQueue

The 27 nodes have 13,824 act trigger bits, and Verilator computes every one
of them and tests every guarded block in each pass over a time step. Uprobes
on the trigger function and on `eval()` of the grouped run counted 3.8
passes a step before the links trained (41,693 in 10,944 steps, 1.05 ms of
CPU time a step) and 4.3 while the halo moved (99,218 in 23,185 steps,
0.92 ms a step), so a step costs about 1 ms whatever happens in it.
No function of the compute device, channel or host models, the link probes
or the checks reached 1 %.

The fix cuts the number of time steps. The case key `clock_groups 3` puts
the nodes in three groups by the sum of their coordinates modulo 3, and the
nodes of a group draw the same offset, wander and phase for their local
oscillator, compute device clock and PHY clock. With three groups on a torus
three nodes wide the two ends of every link are in different groups. Only
the harness changed, so no new Verilator build was needed.

| Phase of the run | Every node its own clocks | Three clock groups |
|---|---|---|
| time steps a µs before the links train | about 36,000 | about 4,200 |
| time steps a µs while the halo moves | not measured | about 9,800 (CPU time over 0.92 ms) |
| CPU time a simulated µs, 0 to 25 µs | 19 s | 3.5 s |
| CPU time a simulated µs, whole case | not run to the end | about 8 s |
| CPU time for the two steps | about 2.6 h (estimate) | 64 min |

While the links train and carry data their channel and delay-line edges add
about 5,600 time steps a microsecond that every group shares, so one group
for all nodes would gain far less than the step count before training
suggests, and it was not used.

## Build

| Build | Wall time | CPU time | Peak memory |
|---|---|---|---|
| `NODE_ID` parameter, `TB_JOBS=5` | 36.2 min | 57 min | 6.2 GB in `verilator_bin`, 10.6 GB for the whole build |
| node number straps, `TB_JOBS=3` | 78.3 min | 138 min | 5.2 GB in `verilator_bin`, 12.2 GB for the whole build |

With the `NODE_ID` parameter each node is its own module, and Verilator
inlined all 27 into the root: 254 MB of C++ in 2,441 files, 3.4 minutes of
Verilation and 33 minutes of C++ compilation on five jobs, the longest a
single unit of initialisation code. The straps row is a trial build of the
straps branch at e371a5f with this branch's testbench and `node_strap` of
node n driven with the inverse of n, as main later wired it. One `halo_top`
module serves all 27 nodes there, but Verilator still wrote 234 MB of C++
in 2,207 files, and its C++ compilation on three jobs took 70 minutes.
After main was merged (977de6e), a lint-only Verilator run of the 27-node
testbench passed in 3.6 minutes and 5.3 GB. The merged tree was not
built or run on 27 nodes, and the straps build was not tried with five jobs.
The three-node build of eb402ae (4.5 minutes with five jobs) passed
loop_1x1x1, torus_3x1x1, torus_1x3x1 and torus_1x1x3 with the changed
harness. The other CI cases were not run on it.

## Not run or not checked

No planted fault was run on the 27-node build, so the checks were seen to
fail only on the three-node build (`make tb-planted`). The clock groups
narrow the stimulus, because the 27 nodes see three sets of oscillator
phases instead of 27, although every node's own domains still drift against each
other and against the torus reference. The eight-node cases keep a clock set
for every node. The x-slowest and face-slab-last orders were not run on
27 nodes.
