# Whole-device run of the closure fixes

Commit 1fd1b4b (the link, rgmii and core closure fixes together, before the
node-number straps and the RGMII receive delay), command
`make full FLOW_BUILD=build/flow-A`, `--placer static`, the block RAM
floorplan with the host port and snapshot buffer RAMs on row 22. Run time
90 min on a machine loaded with other runs (load 34 to 40).
Seed 1 is the committed seed.

## Result

| Clock | Target | 40eb9f5 worst / best seed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| core | 100 | 96.68 / 101.15 | **83.47** | **96.30** | **96.35** | **86.53** |
| sclk_l | 150 | 133.85 / 168.35 | 173.91 | 175.96 | 163.21 | 173.22 |
| sclk_r | 150 | 153.00 / 166.33 | 155.11 | 166.50 | 160.51 | 166.28 |
| rgmii_tx | 125 | 110.96 / 154.20 | 178.70 | 187.93 | 182.12 | 183.86 |
| rgmii_rx | 125 | 104.64 / 189.72 | 208.90 | 182.18 | 215.94 | 206.61 |
| cd_rx | 100 | 155.28 / 183.45 | 159.87 | 164.45 | 160.44 | 145.14 |
| ctrl | 50 | 95.81 / 103.06 | 111.12 | 113.92 | 111.99 | 110.25 |

Hold was clean and the crossing check passed on every seed, and the
bitstream of seed 1 packed. Seed 1 used 58,585 LUT4 (70 %), 57,108 FF,
195 of 208 EBR and 30 MULT18X18D.

The fixes did what they were for. The worst seed of sclk_l rose from 133.85
to 163.21 MHz, of rgmii_tx from 110.96 to 178.70 MHz and of rgmii_rx from
104.64 to 182.18 MHz, and no lone flop limits a link or RGMII clock any
more. Core did not improve: its worst seed fell from 96.68 to 83.47 MHz.

## Limiting core paths

- Seeds 1 and 4: inside face 4's and face 5's receive buffer, from
  `buffer_link_up` through `home_fresh` and the bins' `bank_open` into the
  clock enable of `bank_status`, with 10.3 to 10.7 ns of routing. The
  `bank_status` flops, which every reader of the bank reads into its close
  record, were placed at rows 4 to 9 near the top of the die, while their
  enable logic sits at rows 84 to 90 beside the face's block RAM run, so one
  net crosses the die (5.3 and 5.9 ns).
- Seed 2: face 5's filter queue, from its head register through
  `peer_ready` and `head_pop` into the read enable of a queue block RAM
  placed 60 columns away (4.5 ns on that net). The filter queue RAMs are
  not fixed by the floorplan.
- Seed 3: the output port's record load, from the bus slice's `in_ready`
  through the event queue and `load_record` into `sent_count`, six LUT
  levels with 8.5 ns of routing.

## What followed

No further RTL change was made for the release, because the release checks
(the 27-node torus, the netlist smoke test and coverage) had to run on the
release RTL in the same session. The next fixes for core are to give
the readers a registered copy of `bank_status`, so that its enable logic
and its flops stay beside the face's RAM run, to fix the filter
queue RAMs in the floorplan beside their filters, and to register the
output port's load decision a cycle ahead.
