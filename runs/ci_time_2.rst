CI time 2: a dry run beside the full rebuild
============================================

We ran CI once more at commit f0c8739, on a fresh clone with an empty HOME and a
bare environment (``env -i`` with PATH and the kit variables only), bound to four
cores (``taskset -c 11-14``) at nice 19. The machine was busy with the full rebuild
of both levels at the same time: the top's flow on 14 threads and the tile's on 8.

Result
------

``.ci/run`` passed (exit 0) in 1,363 s, 22 min 43 s. Every target of ``make test``
ran and passed:

- model tests (33 passed, 2 expected failures) and the check that the committed
  bench cases are what the generator writes
- ``signoff run --only lock,design,bench,coverage,mutants`` at both levels; lock is
  not applicable in a clone outside the project's own folder, as in CI
- the four-state reset simulation of the RTL
- the tile through global placement, its floorplan check (all items passed) and
  the shift through its four chains (1,124, 1,124, 1,124 and 1,125 flops, 96 bits
  checked on each, none wrong)
- ``signoff run --early`` on the globally placed tile and the synthesized top

The mutant runs took 1,172 s (tile) and 1,358 s (top) of that time, so the top's
mutant run set the length of the run, as it did in run ci_time_1.

Against the aim
---------------

The aim is 20 minutes. This run took 22 min 43 s on four cores that it shared with
22 flow threads at a higher priority. No run was made on an idle machine with this
commit. An earlier dry run at commit a71639d on an otherwise idle machine took
11 min 22 s, but its log did not survive a change of machine, so that figure is not
a record.

Open
----

- The mutant runs were not shortened, so the run stays bound by the top's mutants
  on a loaded machine.
