# Protocol models on the link RTL of 021408e

The protocol models were last run at d6d297d, before the link port's timing
changes. The link pipeline model was rewritten to follow the RTL of commit
021408e cycle by cycle (model commits faee5cc, c0993ae and b4c5e53), and
`make model` was run on commit e700dca and again on b4c5e53, whose link RTL
is that of 021408e. rumur
v2025.02.02-1, gcc 12.4 with `-O2 -mcx16`, three verifier threads each
(`MODEL_THREADS=3`, new in `run_models.sh`), on a machine shared by other
jobs with a load average of 21 to 45 during the runs.

## Where the RTL had left the model

These are the points at which the pipeline that reads and writes the sender
state in `rtl/link/link_protocol.sv` (with `link_tx_frame.sv`) differed from
`formal/murphi/link_pipeline.m` of d6d297d, which applied a header two cycles
after a compare made with the registers of the compare cycle
(`APPLY_DELAY=2`).

| Change in the RTL | Commit | In the old model |
|---|---|---|
| `ack - base` and `next - base` are registered in the frame end cycle, a cycle before the compare, so the acknowledge is checked against `base` and `next` three cycles before the apply | ff65db5 | compare two cycles before the apply, with that cycle's registers |
| `pointer - base` is registered in the frame end cycle as well, and a replay timeout taken in that cycle is carried by `timed_out`, which makes the compare treat the pointer as `base` (a new bypass) | 580372f | no such path |
| The limit compare reads `next` of the compare cycle, one cycle later than the acknowledge | ff65db5 | same cycle as the acknowledge |
| The rewind, the go-back request and the protocol error are combined in the decide stage, so the apply starts at flops | fac33fe, e5de343 | apply decided in the apply cycle |
| The select's increment lands a cycle after the frame start (`select_pending`), a rewind in the start cycle cancels it and one in the next cycle overrides it | 2bf9c3c | increment in the select cycle |
| A replay timeout is gated by `timeout_clear`, a flop from the previous cycle: no timeout in a frame start, in the cycle after it, or in the three cycles after a frame end, but one is allowed in the frame end cycle | fac33fe, 580372f | timeout blocked only while a header was in the stages |
| Frames start only at the end of the previous one, and a frame is DATA when `pointer != next` at its start, IDLE otherwise | (framer, unchanged) | a select in any cycle in which no frame was read |
| The header is put together from kind and field flops loaded at the frame start, with the record count from the slot count table | 3003d77 | no slot count table |
| The replay buffer is a PDPW16KD with its output register, read two cycles ahead of use, with the first fetch started from the SYNC1 flop | fac33fe, a0e9fbd | word read in the cycle it is used |
| The build writes a record's three words into slot `next` modulo 8 in consecutive cycles before the append, and the append follows a close that waits for `caught_up` (a cycle-old `pointer == next`) and `frame_near_end` | fac33fe | all words written in the append cycle |
| The window and credit check of the build and the append is `may_append`, a flop computed a cycle ahead, so an acknowledge is seen two cycles after its apply | (older than d6d297d) | seen one cycle after |
| `base == next` for the replay timer is a cycle old (`all_acknowledged`), and the replay limit is a flag (`at_limit`) read in the decide stage | 45b172d, e5de343 | timer not modelled |
| The staged records and the hand-off to the receive FIFO, and the token room check, are registered | 5ddfa8a, 08cb869 | receive side at the message level |

The last two rows change no cycle of the sender state that the model
checks. The message-level rules of `doc/protocol_models.rst` are unchanged
(the replay limit still takes the link down on the fifth go-back without
`base` moving, a timeout still needs `pointer != base` when the timer
expires), so `formal/murphi/link.m` was run again as it is. Nothing in the
stage-close protocol changed, and `formal/murphi/close.m` was run as it is.

## The new pipeline model

The model keeps `may_append`, `select_pending`, `timeout_clear` and
`frame_start` as flops, holds in the three receive stages exactly what the
RTL holds, builds a frame as the RTL does (three words in consecutive
cycles, a wait for the close, the append when `may_append` is set), reads
the frame's words in the three cycles after its start, with a word written
in the same cycle read as unknown, and loads the record count from a slot
count table. The inputs of a cycle are `frame_end`, a held record,
the close, the timeout and `frame_start_soon`. Frames are at least 4 cycles
apart each way (10 in the port). `doc/protocol_models.rst` gives what it
checks and leaves out.

A first form that took a word write as a free input in every cycle and kept
the frame index modulo 8 was stopped by the five-minute limit with 27
million states explored (`MODEL_THREADS=3`). Cutting the index to the
sequence space (4) gave 19,374,757 states in 273 s, and building frames as
the RTL does gave 19,175,648 states in 256 s at e700dca. That model with the
index modulo 8 (`INDEX_MOD=8`) was stopped by the limit after 18.8 million
states with 273,624 states still queued. A second run of the e700dca model,
with a preallocated state set (`--set-capacity 1073741824`), took 296 s, so
that model had no margin on a loaded machine.
b4c5e53 keeps one header in flight back to the sender instead of two. The
peer can send its next header in any cycle after the sender has taken the
last, so the header sequences stay the same, and the run with `BACK_CAP=2`
on the new loops gives the earlier 19,175,648 states exactly (239 s).

## Results

    make model MODEL_THREADS=3          (b4c5e53)

    model link: passed, 18312104 states in 148 s
    model link_pipeline: passed, 6082064 states in 64 s
    model close: passed, 9460031 states in 198 s
    make model: all protocol models passed (link, link_pipeline, close)
    real 7m15.516s

| Model | States at d6d297d | States at e700dca | States at b4c5e53 | Rules fired at b4c5e53 | Time at e700dca / b4c5e53 | Result |
|---|---|---|---|---|---|---|
| link | 18,312,104 | 18,312,104 | 18,312,104 | 119,305,256 | 209 s / 148 s | no error, no deadlock |
| link_pipeline | 2,544,599, and 12,140,893 with `APPLY_DELAY=2` | 19,175,648 | 6,082,064 | 31,053,977 | 256 s / 64 s | no error |
| close | 9,460,031 | 9,460,031 | 9,460,031 | 69,525,539 | 265 s / 198 s | no error, no deadlock |

The times are with three threads on a loaded machine. Before these runs,
with a load near 20, link took 106 s and close 160 s with three threads,
and the old record gives 53 s and 84 s with fifteen. Close, which did not
change, comes within about 100 s of the five-minute limit at the loads seen
here. The pipeline model fires its cycle rule in every state, so its
deadlock check finds nothing by construction, and progress is left to the
link model.

No model found a fault in the RTL. The planted faults of the new model, their
counterexamples and their replays on the RTL are in
`runs/2026-12-21-murphi-planted-fault.md`.

## Counterexamples as cases

The three counterexamples of the planted faults are kept as
`tests/cases/protocol/link_pipeline_timeout_at_frame_end.txt`,
`link_pipeline_rewind_at_start.txt` and `link_pipeline_rewind_at_increment.txt`.
`make link-pipeline-cases` replays them on `link_protocol` with
`tb/unit/link/tb_link_pipeline.sv`, and they pass on the RTL. Each cycle line
is followed by the model's `base`, `next`, `pointer` and `limit` after the
cycle, except for the failing step, and the bench requires the RTL to equal
them modulo 4.

    make link-pipeline-cases

    tb_link_pipeline: 19 cycles, 18 of them compared with the model, 1 records offered, 1 accepted by the peer
    tb_link_pipeline: 22 cycles, 19 of them compared with the model, 1 records offered, 1 accepted by the peer
    tb_link_pipeline: 28 cycles, 25 of them compared with the model, 2 records offered, 2 accepted by the peer
    link-pipeline-cases: all cases passed

The cycles not compared are the failing step and the cycles that finish the
frame in progress. `make link-test` at d0ae8a1 (2 min 0 s) also replays
the three files at port level with the earlier ones, and its three runs and
eleven scenarios passed. `make link-pipeline-cases link-pipeline-plant` also
passed from a fresh clone of 9d6a738 in 65 s.

## Not run or not checked

- The window-overrun fault of the new model (`FAULT_WINDOW_OFF_BY_ONE`)
  fails as expected, but its trace is not kept as a bench case. The fault
  acts many cycles before the failing step, so the correct RTL leaves the
  trace early, and the bench's block has 8 replay slots, in which a third
  frame of a window of 2 overwrites nothing. The case of the earlier form
  stays in the port-level replays.
- The slot alias draft (`WINDOW=3 SEQ_MOD=8`) was found again at b4c5e53
  (accepted frame with wrong or torn contents, 20,809,156 states in 234 s
  with three threads), but not at e700dca, where one thread stopped at the
  limit after 13.2 million states. Its trace was not made a bench case, for
  the reason given for the window fault, and the earlier form's case stays.
- The session drop, not ready, the replay limit, multi-record frames, data
  from the peer and the receive stages' sequence side are not in the
  pipeline model (see `doc/protocol_models.rst`).
- The planted faults were run with one thread each and the passing runs
  with three. `make model` with every core was not run on this shared
  machine.
