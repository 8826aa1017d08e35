# Top-level testbench with the host model

The torus testbench now has a host behind every node's RGMII pins: an
RGMII-ID PHY model, Ethernet, ARP, IPv4 and UDP frames with their checksums,
the register protocol, and snapshot streams judged against the reference
model. This record covers its first runs against the integrated top level
and against `host_port` alone.

## Self-test and host port bench

From the working tree at commit c0cee3a, `make tb-selftest tb-host-port`:

    PASS  loopback (6 passed, 0 failed, 0 s)
    PASS  host_loopback (36 passed, 0 failed, 2 s)
    3 caught, 0 missed
    XFAIL host_port_resets (12 passed, 2 failed, 1 s)
    PASS  host_port (30 passed, 0 failed, 1 s)

The three planted faults of the self-test's node model (a reply with a bad
FCS, a lost reply, a read word with bit 0 inverted) each fail their check:

    FAIL host 0: frame of 64 bytes from the node: bad FCS
    FAIL host 0: no reply to tag 2 within 150 us: host node=0 step=0 at=1 read address=identity ...
    FAIL host 0: reply tag 2: ... word 0 at 0000 is 48414c4e, expected 48414c4f under mask ffffffff

`host_port_resets` fails on the design, and is listed. A request whose first
preamble byte is in the first rgmii_rx cycle after a reset of rgmii_rx alone
is neither answered nor counted. With one idle byte before it
(`release_gap=1`, and 2, 4 and 8 as well) the request is answered:

    [16.261 us] host 0: sends tag 3, 64 bytes in the first cycle after the release: ... release=0
    [166.280 us] FAIL host 0: no reply to tag 3 within 150 us: ...

| release_gap (idle bytes) | 0 | 1 | 2 | 4 | 8 |
|---|---|---|---|---|---|
| request answered | no | yes | yes | yes | yes |

## CI cases on the integrated top level

The three-node torus was built from a `git archive` export of commit
962b868 (top level 9d408de) with the testbench files as they are at
982b04b, because the link port's 16-bit counters that `tb_top.sv` read had
been replaced by pulses. The machine was shared, with a load average of 30 to
40 on 15 cores, so the wall times below are two to three times those of a
quiet machine. Command:

    python3 tb/top/run_cases.py --expected tests/cases/tb/expected_failures.txt --jobs 6 \
      --binary build/testbench/head/nodes3/Vtb_top --log-dir build/testbench/head/ci-logs tests/cases/tb/ci/*.case

| Case | Checks | Result |
|---|---|---|
| host_registers | 59 | pass (after moving the probe comparison off node 1, whose host clears its counters) |
| width_change | 47 | pass |
| core_reset_host | 17 | pass |
| reference_loss (with host lines) | 25 | pass |
| reset_ctrl (request cut by the reset) | 23 | pass |
| reset_rgmii_tx | 9 | pass |
| reset_rgmii_rx | 7 passed, 2 failed | listed, same failure as on the bench |
| home_faults | 21 | pass |
| snapshot_halo | 29 | pass |
| snapshot_reopen | 8 | pass |
| the 18 earlier cases | as before | pass |

The step with different widths in width_change and the two home faults give
the model's trailers on every node:

    [214.931 us] step 4 widths: 419430 838861 419430
    PASS node 1 step 3 (4): incomplete 00081f80001, 103 records, subset of 103 ... [model 00081f80001]
    PASS node 1 step 1 (2): incomplete 00009e00001, 175 records ... [model 00009e00001]   (ECC, bit 27)
    PASS node 0 step 2 (3): incomplete 00041e00001, 155 records ... [model 00041e00001]   (alignment, bit 30)

The bank reopen of snapshot_reopen (R-4) ends the stream as the
specification requires:

    PASS host 0: snapshot tag 1 of step 2: outcome 1, 1335 atoms in 15 datagrams, 366.2 us, kind 2, 1665 in the model

With the core held in reset, core registers answer with status 1 after
23.3 µs and ctrl registers in 2.8 µs:

    PASS host 0: reply tag 2: status 1, 0 words, 23.3 us
    PASS host 0: reply tag 3: status 0, 1 words, 2.8 us, data 48414c4f

## Planted inputs

`python3 tb/top/run_planted.py` on the same binary: 14 caught, 0 missed, in
8 min. The six new entries clear trailer bit 27 or 30 of home_faults, ignore
every width arming in width_change, flip a read word and add one to the
probe counts in host_registers, and lose a snapshot record in snapshot_halo.

## Findings

* The host port loses a frame that starts in the first rgmii_rx cycle after a
  reset of rgmii_rx alone (above).
* The reply to a snapshot request has opcode 0x86, as a snapshot data
  datagram has. The testbench tells them apart by the reply's length of 12
  bytes, which the protocol does not state.
* After a reset of rgmii_tx alone cut a reply, the port sent that reply again
  in full once the reset ended. The interface does not say so. The host
  model accepts one such reply and judges it as the request's reply.
* The host port streams a snapshot at about 4.3 M records/s, so a whole
  halo of a uniformly dense node (3,298 records) needs about 770 µs. With
  steps 250 µs apart its banks reopen first, and such a snapshot can only
  end with outcome 1 while steps run.
* A first home ECC tap inverted two data bits of the stored word on the
  falling edge after its write. On the top level of commit be7394f the step
  then showed trailer bit 26 as well as 27, and node 1 delivered the
  uncorrupted atom. The tap now inverts two check bits of the word as it is
  written, which gives bit 27 alone. The data-bit tap was not run on the
  integrated top level, so whether that behaviour remains is not known.

## Since these runs

Each finding above was answered after this record was written, and the
runs that show it are in their own records. The receive MAC hunts for a
preamble at once after an rgmii_rx reset (`runs/2026-12-20-host-rx-reset.md`),
and reset_rgmii_rx and host_port_resets pass. Snapshot data and end
datagrams have their own opcodes, 0x90 and 0x91. The interface document
states that a reply cut by an rgmii_tx reset is sent again. The host port
streams snapshots at 8.3 M records/s (`runs/2026-12-20-host-snapshot-rate.md`),
so the dense cases now expect the whole-halo snapshot during the steps to
end complete. The data-bit ECC tap's result came from the testbench
(`runs/2026-12-20-home-ecc.md`).

## CI target from a clean export

`git archive` of commit dc722c8 (the integrated top level with every unit
landed so far), with `make tb-selftest tb-host-port tb-test BUILD=... TB_JOBS=5`
on the loaded machine (load average about 35): 17 min 10 s wall, 40 min 45 s
of CPU time, builds included. The self-test, its three planted node faults
and host_port passed, host_port_resets failed as listed, and of the 28 CI
cases 26 passed and reset_rgmii_rx failed as listed. core_reset_host failed
on a case error: its snapshot request came after the core reset had ended.
With the request moved into the reset, the same binary gives:

    FAIL host 0: reply tag 3: status 1, 0 words, 23.5 us; status 1, expected 3 [... snapshot data=0x002,0,0 status=3 within=40]

The Snapshots section of the interface document gives status 3 for a
snapshot request while core is held in reset, and the port answers with
status 1, because the write of the cell range low register (0x0084) fails
first. core_reset_host is listed for it.

The wall time of the CI target on a quiet machine was not measured. On this
run the testbench cases took about twice their time on a quiet machine, and
the eight new cases add about a third to the CPU time of the earlier 20.

## Full-size cases

The eight-node torus from the export of 962b868 with the testbench of
57353cc, `run_cases.py --jobs 6 --timeout 14400` over
`tests/cases/tb/full/dense_*.case` (8.5 min build, 76 min for the six cases
at once on the loaded machine): 6 passed, 0 failed.

| Case | Checks | Latency (4 steps, 8 nodes) | Wall time |
|---|---|---|---|
| dense_random_2x2x2 | 39 | 96.7 to 102.8 µs | 4,553 s |
| dense_x_slowest_2x2x2 | 37 | 97.2 to 103.5 µs | 2,699 s |
| dense_z_slowest_2x2x2 | 37 | 117.0 to 125.2 µs | 2,800 s |
| dense_face_last_2x2x2 (-x) | 37 | 96.9 to 102.8 µs | 2,751 s |
| dense_py_last_2x2x2 (+y) | 37 | 102.4 to 107.3 µs | 2,769 s |
| dense_pz_last_2x2x2 (+z) | 37 | 116.8 to 125.2 µs | 2,743 s |

    PASS host 0: snapshot tag 1 of step 1: outcome 1, 2735 atoms in 29 datagrams, 750.2 us, kind 2, 3289 in the model
    PASS host 0: snapshot tag 2 of step 4: outcome 0, 3303 atoms in 35 datagrams, 790.9 us, kind 2, 3303 in the model

On the same binary core_reset_5x1x1 (16 checks, 807 s) and
home_checksum_5x1x1 (17 checks, 319 s) passed as well, so every case of
`tests/cases/tb/full/` passed. `make tb-full` itself was not run from a clean
export.

## Data-bit ECC tap on the integrated top level

The data-bit tap is kept as `fault=ecc_data`. On an export of commit 84e1bf7
with the testbench files of 01ae6fc and home_faults changed to use it:

    node 1 step 1: two data bits flipped in the home word written at 02e
    FAIL node 1 step 1 (2): incomplete 00005e00001, 175 records, subset of 175 ... [model 00009e00001]
    FAIL host 1: reply tag 2: ... word 0 at 0114 is 00000000, expected 00000001

Trailer bit 26 (home checksum) came instead of bit 27, and the
uncorrectable count stayed 0, while the close records matched a model that
relays the atom with the two bits inverted. The store's encode, syndrome
and correct modules, driven alone in a small Verilator probe, flag all 107
double errors of two adjacent data bits. The cause was not found, so the
CI case uses the check-bit tap, which gives bit 27 as the model does.

## Not run

The CI target was not timed on a quiet machine.
