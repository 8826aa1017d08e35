# Full-size eight-node cases at the release

Commit 8d434f2 (RTL of 47618b4), the eight-node build of `make tb-full-8`
(`make build/testbench/nodes8/Vtb_top TB_JOBS=3`), then the four dense
cases whose write-back orders the 27-node cases do not run:

    python3 tb/top/run_cases.py --expected tests/cases/tb/expected_failures.txt --jobs 4 \
      --binary build/testbench/nodes8/Vtb_top --log-dir build/testbench/full8-release --timeout 14400 \
      tests/cases/tb/full/dense_x_slowest_2x2x2.case tests/cases/tb/full/dense_face_last_2x2x2.case \
      tests/cases/tb/full/dense_py_last_2x2x2.case tests/cases/tb/full/dense_pz_last_2x2x2.case

Each case is a 2 × 2 × 2 torus of real top levels, every node strapped to
its own number, 2,048 uniformly placed atoms a node, R = L/5, four steps
250 µs apart, with node 0's whole-halo snapshot of step 1 streaming while
the steps run. The machine ran the 27-node torus at the same time.

All four passed all 37 checks, with every trailer complete and every halo
exact. Latency from the first write-back beat to the last trailer beat over
four steps and eight nodes, against 150 µs:

| Case | Order | 40eb9f5 | 47618b4 | Wall time |
|---|---|---|---|---|
| dense_x_slowest_2x2x2 | cell order, x slowest | 97.2 to 103.5 µs | 97.3 to 103.5 µs | 47.1 min |
| dense_face_last_2x2x2 | -x slab last | 96.9 to 102.8 µs | 96.9 to 102.9 µs | 47.4 min |
| dense_py_last_2x2x2 | +y slab last | 102.4 to 107.3 µs | 102.4 to 107.4 µs | 48.3 min |
| dense_pz_last_2x2x2 | +z slab last | 116.8 to 125.2 µs | 116.9 to 125.1 µs | 48.3 min |

In each case node 0's whole-halo snapshot of step 1 ended with outcome 0
and all 3,289 records of the model in 34 datagrams, 503.8 to 521.9 µs after
it was requested.

    PASS  dense_x_slowest_2x2x2 (37 passed, 0 failed, 2826 s)
          latency 97.3 to 103.5 us over 32 of 32 trailers (8 nodes, 4 steps), bound 150.0 us
    PASS  dense_pz_last_2x2x2 (37 passed, 0 failed, 2899 s)
          latency 116.9 to 125.1 us over 32 of 32 trailers (8 nodes, 4 steps), bound 150.0 us

Not run at the release: dense_random_2x2x2 and dense_z_slowest_2x2x2
(their orders ran on the 27-node torus, `runs/2026-12-21-release-torus.md`)
and the two five-node cases of `tests/cases/tb/full/`. The +x, -y and -z
slabs written last have no full-size case.
