# CI run of the release

`.ci/run` on a fresh clone of commit 35e3789, with an empty HOME
(`env -i PATH=... HOME=/tmp/ci-empty-home .ci/run`), on a machine that also
ran the 27-node torus and three place and route runs (load average about 10
to 15 on 15 cores). The RTL and testbench are those of the release
(47618b4 and 8d434f2); the commits after 35e3789 change documents and run
records only, apart from the coverage build option of b9bb2a3, which CI
does not use.

    make test: all checks passed (core-test core-fault ctrl-test ctrl-fault filter-test
    filter-fault filter-xcheck rxbuf-planted synth pack check-selftest ooc-selftest host-lsr
    host-test host-planted io-budget-check link-test link-controls model-test model-plant
    latency-model link-pipeline-cases link-pipeline-plant mutants output-test output-plant
    output-ready output-ready-plant four-state bram-model-check lint tb-selftest tb-host-port
    tb-test pins pins-pnr pll-model supervisor stream-slice)
    ci rc 0, 1272 s

The run took 21 min 12 s. The top-level testbench passed all 31 CI cases,
phy_management (38 checks) and node_straps (28 checks) among them, and the
planted-fault table caught all 14 live rows. The CI run of the previous
landing took 787 s. The difference comes from the targets added in this
release (`host-lsr`, `io-budget-check`, `link-pipeline-cases`,
`link-pipeline-plant`, and the phy_management case, which simulates 10.7 ms
and is started first) and from the machine's load; the share of each was
not measured.
