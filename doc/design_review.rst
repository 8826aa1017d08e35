Design review
=============

Before design work, the architecture plan was checked against the product
requirements by working concrete cases through it step by step and by
recomputing its budgets. Only faults shown with a failing case are listed. A
second reading of the plan added the cases R-1 to R-4. The table lists every
fault, the fix now in the specification, and the test or run that covers it.
A row whose test has not landed says so in its last column.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - A uniformly dense node written back in cell order (x slowest, or
       5 × 5 × 5 cells with z slowest) fills one face's small queue, and the
       shared broadcast then stops all six faces. Event models gave 135 to
       167 µs to the last trailer beat against the 150 µs target. Scanning the
       earlier buffers only after a close added each stage's link time.
     - Each filter has its own 512-record send queue. Later stages forward
       earlier-stage receipts as they arrive. The latency budget must hold
       for every write-back order.
     - Event model latency runs on a 3 × 3 × 3 torus for random, x-slowest,
       z-slowest and every face-slab-last order, worst 128.1 µs
       (:doc:`budgets`). Full-size testbench runs (``make tb-full``) at
       commit 40eb9f5 on a 2 × 2 × 2 torus of real top levels, 2,048 atoms
       a node and four steps 250 µs apart: random order 96.7 to 102.8 µs,
       x-slowest 97.2 to 103.5 µs, z-slowest 117.0 to 125.2 µs, and the -x,
       +y and +z slabs written last 96.9 to 102.8, 102.4 to 107.3 and 116.8
       to 125.2 µs (:doc:`verification`). On the release RTL (47618b4) a
       3 × 3 × 3 torus of real top levels gave 95.9 to 103.5 µs for random
       and 114.6 to 124.0 µs for z-slowest order (``make tb-full-27``), and
       the eight-node torus 97.3 to 103.5 µs for x-slowest order and 96.9
       to 125.1 µs for the -x, +y and +z slabs written last. At release
       1.1 (RTL of 413b357) the 3 × 3 × 3 torus gave 96.0 to 103.5 µs and
       114.6 to 124.0 µs, and the eight-node torus 96.7 to 125.1 µs over
       all six of its orders (``runs/2026-12-21-release-1.1-torus.md``).
       The +x, -y and -z slabs written last were not run at full size.
   * - DR-2
     - high
     - A link that is down, a peer whose core is in reset, or a face without
       credit stops its filter, which stops the broadcast. Nodes two boxes
       away lose the step to the watchdog, every step.
     - A filter whose face is down, not ready, or starved beyond a set bound
       takes, counts and drops its records and closes incomplete. A link port
       whose core is in reset reports not ready in band.
     - Top-level cases core_reset (3 × 1 × 1) and core_reset_5x1x1, where
       the nodes that draw nothing from the reset node end the step complete,
       and drop_before_close. Filter unit test of drop mode, with drop mode
       entered at every cycle of the close window.
   * - DR-3
     - high
     - With core on a PLL fed by the torus reference, losing the reference
       mid-write-back stops the output port. The compute device never gets a
       trailer, and a host snapshot fails.
     - Core, ctrl and the host port run from the local oscillator's PLL.
     - Top-level case reference_loss removes the reference mid-write-back,
       every trailer arrives within the watchdog time, and the host reads
       ctrl and core registers and takes a snapshot while the reference is
       missing. Top-level case core_reset_host holds core in reset while the
       host reads registers: core registers and a snapshot request answer
       with the bus error status after the bridge's time-out, and ctrl
       registers answer at once. In phy_management the reference is missing for the
       last 10.5 ms of the case while the host reaches the ctrl registers
       and the PHY through MDIO.
   * - DR-4
     - medium
     - A link-to-core FIFO whose write side alone is reset shows phantom
       entries to core, which appends them to the next step, and a count
       mismatch did not mark the face incomplete.
     - Every crossing FIFO is reset as a unit. A received count or checksum
       that differs from the close record marks the face incomplete, and that
       propagates.
     - Crossing FIFO unit test with each side reset alone, in traffic and
       idle. Top-level cases reset_ctrl, reset_sclk_l, reset_sclk_r,
       reset_cd_rx, reset_rgmii, reset_rgmii_rx, reset_rgmii_tx and
       core_reset reset each clock domain alone in mid-traffic, with an
       access in the first cycle after the reset ends. Every top-level
       domain reset starts during a step's traffic or inside a host frame,
       so a reset that starts in the idle gap between steps is covered by
       the crossing FIFO unit test only.
   * - DR-5
     - medium
     - A link dropped after its faces had closed normally, relocking 100 µs
       later, threw away a complete step on six nodes.
     - Only faces whose close record had not arrived when the link went down
       are broken, and only they pass the incomplete bit on.
     - Reference-model cases and the top-level cases drop_before_close and
       drop_after_close, with the flags compared to the model.
   * - DR-6
     - medium
     - With credits on a 16-record crossing FIFO and a 4 µs credit round
       trip, a link carries 4 M records/s, so the z face takes 175 µs.
     - The receive crossing FIFO holds at least one credit round trip
       (64 records or the byte equivalent).
     - Link unit test, 10.08 M records/s each way. Full-size testbench runs
       at commit 551e6c2 gave 9.85 to 10.31 M records/s on the links that
       set the pace, and a later run, before the link port's last timing
       changes, 9.8 to 10.1 M records/s on the +z and +y faces and 8.3 to
       8.5 M records/s on the -x faces of the -x slab last case. Each figure is records over the span from the first to the last
       record, which can include gaps in supply. The rates were not read
       from the runs at 40eb9f5, and a rate over a saturated window was not
       measured.
   * - DR-7
     - medium
     - The +x filter wired to the -x port is invisible on tori one or two
       nodes wide, because both ports reach the same node.
     - Tori three nodes wide along each dimension are part of the test plan.
     - CI runs 3 × 1 × 1, 1 × 3 × 1 and 1 × 1 × 3. A run with the +x filter
       wired to the -x port fails on 3 × 1 × 1 with 34 to 88 misses a node
       (``make tb-faceswap``, outside CI). Only the x swap was planted.
       The full-length runs include a 3 × 3 × 3 torus of 27 real top
       levels (``make tb-full-27`` at 8d434f2, RTL of 47618b4): random and
       z-slowest order, two steps each, every node's halo equal to the
       model's with no duplicate, miss or extra, 95.9 to 124.0 µs.
   * - R-1
     - high
     - The host changes R from L/10 to L/5 halfway through a write-back. The
       x face carries about 307 records instead of 410, the close record
       announces 307, and the neighbor's trailer says complete. Nodes written
       one at a time filter with different widths for many steps, and a reset
       of ctrl alone can change R in the same way.
     - The active width is held in core and changes only at the step begin
       whose number the host gives to every node. Every close record carries
       the width, and a mismatch marks the face incomplete.
     - Reference-model case with a width that differs between nodes. Home
       store unit test of the staging at the armed step, and filter unit test
       of a source width that differs from the step's. Top-level case
       width_change, where the host arms a new width for one step on every
       node, one node at a time while steps run, and also writes the width
       during an open step without arming it, which must not change that
       step. The reference model applies each node's width per step.
   * - R-2
     - high
     - A bit flip on the compute bus moves a home atom out of a face's slab.
       The step end count matches and the checksum does not, but neither a
       checksum mismatch nor an uncorrectable ECC error set the incomplete
       bit, so the neighbor's trailer says complete with an atom missing.
     - A home count or checksum mismatch, an uncorrectable home ECC error and
       a loss of bus alignment make the home status incomplete. Every filter
       reads it from the broadcast step end before it closes, and the trailer
       reports it.
     - Reference-model case with a home checksum mismatch. Home store unit
       test of the count and checksum checks. Top-level cases home_checksum
       (a flipped bit on the bus), home_count (a dropped atom), home_faults
       (an uncorrectable ECC error in a stored word and a loss of bus
       alignment) and home_ecc_data (two data bits of a stored word
       inverted after its write), and at full size home_checksum_5x1x1,
       where the nodes that draw nothing from the faulty node end the step
       complete.
   * - R-3
     - high
     - A reset of core alone after the write-back loses the open step. The
       watchdog has no face to close and the output port no step to finish,
       so the compute device waits forever and the neighbors time out on
       every later step.
     - The supervisor keeps the open step number and a trailer-pending flag
       in ctrl. When core leaves reset, the output port sends a trailer for
       that step with the core-reset and incomplete bits, and the home store
       drops write-back records until the next step begin.
     - Top-level cases core_reset, core_reset_output (reset while the output
       streams) and owed_trailer.
   * - R-4
     - medium
     - A host snapshot of a whole halo (356 kbit) takes at least 209 µs at
       1 Gb/s beyond what the snapshot buffer holds. Started at 340 µs, its
       last records are read after 500 µs, when the next step has reopened
       the same bank.
     - A snapshot starts when its bank's step closes, its reply carries the
       step number, and it ends with an error if the bank reopens before the
       read finishes.
     - Top-level case snapshot_reopen, where a later step reopens the banks
       of a whole-halo snapshot before the host port has taken its records,
       so the stream ends with outcome 1 and holds only records of its own
       step. Case snapshot_halo and the dense full-size cases compare a
       whole-halo snapshot with the model record by record, and in the dense
       cases a whole-halo snapshot taken while steps run 250 µs apart must
       end complete. Snapshot unit tests of every kind with a reopened bank.

Checks that found no fault
--------------------------

The checks also covered the forwarding rule against a brute-force search
of periodic images on tori of 1 × 1 × 1 to 3 × 3 × 3 with R from 1 to
L/2 - 1, the halo and per-face counts (3,298, 410, 538 and 701), the 24-bit
range, the pin counts per bank against the package database, the A/B and C/D
pair budget in banks 3 and 6, and the clock resources per side. The
reference-model tests repeat the first three checks, and the pin plan
generator repeats the pin checks, on every CI run.
