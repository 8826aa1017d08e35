# Output port: decisions from registers

The output port limited core on two whole-device runs. On seed 3 of
1fd1b4b the record load ran from the bus slice's `in_ready` through the
event queue and `load_record` into `sent_count`, six LUT levels with 8.5 ns
of routing. On seed 2 of 47618b4 the control pick ran from `last_control`
through `control_grant` and the pick multiplexers into `held_current`,
12.19 ns with 9.90 ns of routing, part of the tree twenty rows below the
rest of the port. Both are decisions that read live state and drive a wide
multiplexer in the same cycle.

## Changes

| Commit | Change |
|---|---|
| 65a622e | A choice register between the record decision and the output register, so `out_ready` moves a registered record only. The control step checks are selected by the registered grant. |
| 27cf828 | The begin, lost-step and trailer conditions are registered a cycle ahead, and the record multiplexer is selected by flops only. The home end of the current step is applied a cycle after its pop. |
| 5dd453c | `face_flush` and `face_begun` are selected by the registered grant, beside the step checks. |
| 5fd2634 | A face's input stage takes a record only when it is empty, so `face_ready` is a plain flop with no round robin in its input. |
| 48e0002 | Each face head's width is compared in a register, and the trailer bits pass a `status_pending` register. |
| c435976, 2d14096 | Face counts load on their face end only, and `trailer_status` clears when the trailer is chosen, which takes the step state out of both cones. |

The port still supplies one atom per three core cycles, as the output bus
takes them. A face's next record lands in its stage one cycle later than
before, which equals the pick rate.

| Record | Core cycles added |
|---|---|
| Atom | 1 (grant, take, hold, choice, output register) |
| Begin | 2, because a begin after a trailer waits until the trailer has left the output register |
| Trailer | 2 after its last condition, 3 when the home end is last, at most 1 more when the last face's end record is the limit |
| Lost-step trailer | 2, and 1 more behind a trailer |
| Recovery trailer | 1 |

## Out-of-context timing

`make ooc-core CORE_OOC_UNITS=output_port_ooc_ports CORE_SEED=n` (133 MHz,
seeds 1 to 3), each row on an export of its commit:

| Commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| be92c35 (release) | 140.86 | 147.78 | 146.01 | 1,716 | 2,703 |
| 65a622e | 132.98 | 129.92 | 113.96 | 1,664 | 2,810 |
| 27cf828 | 147.67 | 150.78 | 146.99 | 1,693 | 2,820 |
| b4f8a63 | 148.99 | 160.33 | 163.67 | 1,674 | 2,822 |
| c435976 | 159.85 | 173.58 | 161.24 | 1,591 | 2,832 |
| 2d14096, 22b54cb | 162.00 | 169.15 | 168.80 | 1,609 | 2,832 |

The choice register alone (65a622e) made the unit slower, because the
decision still read live state. The worst paths left at 22b54cb are inside
the port: `pick_valid` through the atom round robin into `port_pop`
(6.17 ns), the `current_step` subtraction into `head_older` (5.91 ns) and
`control_allowed` through the control round robin into `port_pop`
(5.92 ns). On the whole device at 7d2f61a no output port path limits core
on any seed (`runs/2026-12-21-closure-full.md`).

## Tests

`make tb-test TB_JOBS=4` passed 31 of 31 cases at b4f8a63 and at 22b54cb.
`make core-bench-tb_output_port`, `make output-test`, `make output-plant`,
`make core-fault`, `make output-ready output-ready-plant`, `make lint` and
`make four-state` passed at 22b54cb or its RTL. The new assertions of the
unit bench (one record chosen a cycle, a begin only with a begin event at
the queue head, a lost-step trailer only with the queue empty, a trailer
only when its step is done, control checks and face flags taken from the
registered grant equal to those of the pick cycle) and the simulation-only
checks in the RTL (stale width check, trailer bits on their way at a
trailer, trailer bits left at a begin, a control record applied outside a
step) were each seen failing on a sed-edited copy of the port. The cycle
figures above were measured with a wrapper of the unit bench that is not
in the repository, and the arguments behind the simulation-only checks are
not proved formally.
