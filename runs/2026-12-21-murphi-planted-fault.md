# Planted faults in the pipeline model and their cases on the RTL

Commit b4c5e53, the pipeline model that follows the link RTL of 021408e.
Each fault is a constant of `formal/murphi/link_pipeline.m`, set in a copy of
the model by the run script, so the repository copy is unchanged:

    MODEL_THREADS=1 formal/murphi/run_models.sh build/murphi-fault formal/murphi/link_pipeline.m FAULT_TIMEOUT_UNSEEN=1

    model link_pipeline-FAULT_TIMEOUT_UNSEEN1: FAILED after 0 s, 4480 states, trace in build/murphi-fault/link_pipeline-FAULT_TIMEOUT_UNSEEN1.log

| Fault | What it changes | States | Trace | Result |
|---|---|---|---|---|
| none | | 6,082,064 | | passed |
| `FAULT_TIMEOUT_UNSEEN` | the behind compare ignores a timeout taken in the frame end cycle | 4,480 | 19 cycles | pointer outside the window |
| `FAULT_SELECT_NOT_CANCELLED` | a rewind in the frame start cycle leaves the increment pending | 6,112 | 20 cycles | pointer outside the window |
| `FAULT_TX_WINS_POINTER` | the delayed increment overrides a rewind in its cycle | 54,082 | 26 cycles | pointer outside the window |
| `FAULT_WINDOW_OFF_BY_ONE` | a build may start with 2 of 2 frames unacknowledged | 13,953 | 23 cycles | accepted frame with wrong or torn contents |
| `WINDOW=3 SEQ_MOD=8` | the slot alias draft, a window that does not divide the sequence space (three threads) | 20,809,156 | 76 cycles | accepted frame with wrong or torn contents, after 234 s |

Every run exits with status 1. The state counts change from run to run when
more than one thread searches. The same four faults failed at e700dca,
when the model kept two headers in flight back (6,337, 9,163, 92,380 and
20,618 states), and the three cases were generated from those traces.
Generated again from the traces of b4c5e53, the three cases are unchanged.

In the first trace A sends frame 0, the peer accepts it, and its header with
`ack` 1 completes its CRC in the cycle in which a replay timeout sets
`pointer` back to `base` (0). The compare of that header uses `pointer -
base` taken in the same cycle (1), finds the pointer not behind, and the
apply moves `base` to 1 with `pointer` left at 0. In the second, the same
header and timeout are followed by a frame start in the apply cycle, and the
increment that the rewind should have cancelled takes `pointer` to 2 past
`next` (1). In the third, two frames are sent and accepted, the header with
`ack` 2 meets a timeout, a frame starts two cycles later, and its increment
in the apply cycle beats the rewind to 2, leaving `pointer` at 1.

## Replay on the RTL

The first three traces became cases (`trace_to_case.py --model pipeline`)
and `make link-pipeline-plant` plants the same fault in a copy of
`rtl/link/link_protocol.sv` and replays its case on it. A fourth plant, which
writes each frame into the next replay slot, checks the bench's contents
check on the first case.

    make link-pipeline-plant            (f4b7bff, and from a fresh clone of 9d6a738)

    link-pipeline-plant: timeout_unseen on link_pipeline_timeout_at_frame_end.txt
    tb_link_pipeline: FAIL at cycle 19, pointer 0 outside the window, base 1, next 1
    link-pipeline-plant: select_not_cancelled on link_pipeline_rewind_at_start.txt
    tb_link_pipeline: FAIL at cycle 20, pointer 2 outside the window, base 1, next 1
    link-pipeline-plant: increment_wins on link_pipeline_rewind_at_increment.txt
    tb_link_pipeline: FAIL at cycle 26, pointer 1 outside the window, base 2, next 2
    link-pipeline-plant: slot_shift on link_pipeline_timeout_at_frame_end.txt
    tb_link_pipeline: FAIL at cycle 15, accepted frame 0 has word 0 of record 0, record 1 expected
    link-pipeline-plant: every planted fault caught

| RTL copy | Case | Unplanted RTL | Planted RTL |
|---|---|---|---|
| `behind[0]` from `pointer_ahead` alone | timeout_at_frame_end | pass | fails at cycle 19, as the model |
| `select_pending <= send_data_frame` | rewind_at_start | pass | fails at cycle 20, as the model |
| rewind only without `select_pending` | rewind_at_increment | pass | fails at cycle 26, as the model |
| write address `next + 1` | timeout_at_frame_end | pass | fails at cycle 15 on the record's words |

Two more checks of the bench were seen to fail once on bad inputs, written
under `build/link-pipeline/bad/` and not kept. A copy of
`link_pipeline_rewind_at_start.txt` whose twelfth model line gives `pointer`
3 failed with "the port leaves the model's trace, base 0 next 1 pointer 0
limit 3 against 0 1 3 3". A copy of `link_pipeline_timeout_at_frame_end.txt`
with a timeout in the cycle after the first header failed with "the replay
timeout is held off where the model takes it". Both exited with status 1.

The window fault's trace was not made a case, because the bench's block has
eight replay slots, so the RTL copy with the same fault overwrites no frame
in a window of two, and the correct RTL leaves that trace long before the
failing step.
