# Output port cases from the specification

The output port testbench (`tb/unit/core/tb_output_port.sv`) gained cases
written from the output scheduler section of Core units and from the compute
bus and requests-that-meet tables of Ports and registers. Each new check was
run on a fault planted by sed in a copy of `rtl/core/output_port.sv`, once
with the testbench of d3e5c00 and once with the new one. The RTL is that of
d3e5c00 in every run.

## The held last atom

The registered decisions of d3e5c00 take the trailer from a register,
`trailer_due`, that holds the step's done condition of the cycle before.
Without `!pick_valid` in that condition, a hold register that passes its atom
into the empty choice register lets the trailer be chosen one cycle later,
when the choice register is full again. The trailer is then never written,
the step goes idle, and the atom in the choice register is sent twice. The
testbench of d3e5c00 never stalled the bus long enough for the last atom to
still be in the hold register when every face had closed, so it passed this
fault on seeds 1 to 4.

The new case sends four atoms a face at full rate, holds `out_ready` low once
they have left, and then sends one, two or three late atoms and every close.
After 300 cycles it reports where the last atom waits, and it fails unless
every face and the home end have been taken and at least one of the three
steps holds the last atom in the hold register. The bus then restarts, and
the trailer must follow that atom with the step's count and checksum.

    output-port: held last atom, 1 late: every face closed, the last atom waits in the output register
    output-port: held last atom, 2 late: every face closed, the last atom waits in the choice register
    output-port: held last atom, 3 late: every face closed, the last atom waits in the hold register

With the fault planted (`trailer-hold`):

    ERROR: trailer chosen before its step is done at          10796905000
    ERROR: unexpected atom 679a8ed3f67ee5d1aa440005dd3
    ERROR: held last atom, 3 late: 99 trailers, expected 100
    ERROR: held last atom, 3 late: 28 atoms delivered, expected 27

The first line is the existing assertion on the registered trailer choice,
which fires now that a case reaches the window. The others come from the
bus-side checks alone.

## Other rules of the scheduler

These rules had no unit case, or only a partial one, and each case takes a
few seconds of simulation. The top-level cases were read by name only, and
some of them reach trailer bits (home count, checksum, ECC and alignment)
through the reference model.

| Rule | Case | Plant that the new check catches |
|---|---|---|
| the trailer waits for the home store's step end | every face closes, then 300 cycles, then the home end | `late-home-end` |
| trailer bits from each home and reader status bit, width compared only for faces neither broken nor timed out | a walk of 48 steps: each home status bit 0 to 5 alone, each reader status bit 1 to 6 on each face, and a close width that differs on each face, with an overflowed face of another width | `home-protocol-bit`, `fixed-width` |
| the begin record carries the step's own width | every step of the walk has a new width | none run |
| a lost-step trailer carries the newest refused begin, and every begin refused before it shares it | both storms, checked at each lost-step trailer and at the storm's end | `lost-number` |
| the step log ports hold until the next report | every cycle | `log-hold` |
| later and older steps across the step number's wrap | steps 65535 and 0, step 0 waiting behind 65535 on face 0, stale steps 65534 and 65533 flushed | `step-wrap` |
| faces served round robin | the full-rate step, after two rounds: no face is served twice while another with atoms left waits | `same-face` |
| one face moves an atom every second cycle | 60 atoms on face 4 alone at full rate | `slow-pick` (listed miss below) |

The lost-step check counts only the begins refused before the previous record
left the port, because a begin refused after that can fall after the choice.

## Plant runs

The d3e5c00 column ran `tb/unit/core/output_plant.sh build/head-plant NAME`
in a `git archive` export of d3e5c00 with the new plant list. The other
column is `make BUILD=build/final -j4 output-plant` at bd43b90 (15 plants,
3 min 35 s wall, 12 min 55 s user CPU). At f778c51 the same command in a
new build folder caught all 13 plants that remain in CI.

| Plant | Fault | d3e5c00 testbench | New testbench | In CI |
|---|---|---|---|---|
| `trailer-hold` | trailer condition without `!pick_valid` | missed | caught | yes |
| `late-home-end` | trailer condition without `home_ended` | missed | caught | yes |
| `lost-number` | lost step number kept from the first refusal | caught by the log latency only | caught | yes |
| `home-protocol-bit` | home status bit 5 not carried to bit 29 | missed | caught | yes |
| `fixed-width` | close widths compared with 838,861 | missed | caught | no |
| `log-hold` | step log ports loaded by every record | missed | caught | yes |
| `step-wrap` | older step tested by `<` without the wrap | missed | caught | yes |
| `same-face` | the last face served may be picked again | missed | caught | yes |
| `slow-pick` | a pick waits one cycle after each load | caught by the idle-cycle check | caught | no |

`fixed-width` and `slow-pick` were left out of CI to save two testbench
builds, because the walk and the idle-cycle check each have another plant in
CI. Their sed expressions were:

    fixed-width  s/control_taken, current_width)/control_taken, COORD_W'(838861))/
    slow-pick    s/^\( *\)\&\& !pick_valid \&\& !grant_valid;/\1\&\& !pick_valid \&\& !grant_valid \&\& !sum_busy[0];/

The trailer-hold fault is not in the planted-fault table. The table holds
faults that `scripts/mutants.py` drew with its own operators, and deleting a
term is not one of them, so a hand-written row would break that rule.
`make output-plant` is part of `make test`, so CI runs it. Row 9 of the table
now names line 215, where its `head_steady` line moved with d3e5c00 (the run
had still found it by its text).

## Listed miss: one face alone

The scheduler's description says that the pipeline can supply an atom every
second cycle and that a face moves one record every second cycle. A pick
waits for an empty grant and hold register, so one face alone sends an atom
every third cycle:

    output-port: face 4 alone sent 60 atoms in 178 cycles
    output-port: listed miss, face 4 alone needs 3 cycles an atom, not 2

The bus takes a record every three cycles, so it still never idles, but the
pipeline has no margin over it. The check fails when the rate drops below one
in three and when it reaches one in two, so the listing is removed with the
fix. A plant that takes a stage's next record only when the stage is empty
(no take in the cycle of its pop) also ran 60 atoms in 178 cycles and passed
the whole testbench of e4bacee, so at this pick rate the same-cycle take
gains nothing. Its sed expression was:

    s/(!stage_valid\[f\] .. port_pop\[f\])/!stage_valid[f]/;s/face_ready  <= ~stage_next .*;/face_ready  <= ~stage_next;/

## Other targets

| Command | Commit | Result |
|---|---|---|
| `make output-test` (seeds 2, 3, 4) | bd43b90 | passed, 134 to 156 trailers a seed |
| `make -j4 output-plant` | f778c51 | 13 of 13 caught, 3 min 32 s wall, 12 min 9 s user CPU |
| `make core-test` | f778c51 | passed, every unit testbench |
| `make core-fault` | f778c51 | 8 of 8 caught |
| `make mutants` | f778c51 | 14 caught, 0 missed, 0 gone, 2 listed as equivalent, 2 min 32 s wall |

    mutants: 9 rtl/core/output_port.sv:215 negation: caught (core-bench-tb_output_port failed in 49 s)

## Not run or not checked

`make test`, `.ci/run` and the top-level cases were not run. At `-j4` on the shared
machine (load 13 to 18), `make output-plant` took 59 s wall and 3 min 22 s
user CPU for the 6 plants of d3e5c00, and 3 min 32 s and 12 min 9 s for the
13 plants of f778c51, one testbench build a plant. The effect on the CI wall
time was not measured. No version of the port meets two
cycles an atom, so the rate check's failure on a met rate has not been seen.
The held-atom case reads the port's `pick_valid`, `next_valid`,
`face_ended` and `home_ended` to confirm the state it reaches, so a rename in
the port stops the testbench build. The event queue's
pop timing (end on arrival, next begin as the trailer leaves) is checked only
through the queue bound. The two steady cycles before a control record is
taken are not checked. Round robin is judged only in the full-rate step. The
`event_drops` counter and the step log ring in the registers were not looked
at. The trailer bit table of the output scheduler section does not list home
status bit 5 for bit 29, which the home store's lost-step section asks for
and the port does.
