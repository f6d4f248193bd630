Reset request 1: a register request acknowledged during a core reset
====================================================================

A write of COUNT that the core had carried out just before ``rst_n`` fell was
acknowledged during the reset and lost, and a read in the same window returned the
value from before the reset. The interface specification (section Clocks and resets)
allows no acknowledge while the core is in reset, and section Register port asks for
an outstanding request to be carried out again after the reset.

Cause
-----

The core reset cleared the core's ``acknowledge``, but once the first stage of its
synchronizer on ``reg_clk`` had taken the level, or a one-cycle pulse that the reset
cut short, the request state machine on ``reg_clk`` turned it into ``reg_ack`` and
dropped the request. That side had no knowledge of the core reset.

Change
------

A third ``cgra_reset_sync`` (``u_port_core_reset``) takes ``rst_n`` on ``reg_clk``,
asserted asynchronously and bypassed by ``test_mode`` like the other two. While it is
asserted the register port neither takes the acknowledge nor captures read data, so
the request stays up and is carried out once the core reset ends. Its two flops stay
off the scan chains with the other four synchronizer flops.

Test
----

Bench case ``reset_request`` (run together with ``resets``) raises a request and
asserts ``rst_n`` at a set picosecond offset after ``reg_req`` rises, and fails if the
request was already acknowledged at that instant. A bench check fails if ``reg_ack``
rises from the second ``reg_clk`` edge after ``rst_n`` falls until the core reset has
ended, and another if ``reg_rdata`` changes other than as a read's ``reg_ack`` rises.
In this bench a write is acknowledged 16.26 ns after ``reg_req`` rises and a read
20.3 ns after, so the sweep stops there: later points would test a finished request.

.. list-table::
   :header-rows: 1

   * - Sweep, 25 points at 0.5 ns
     - before (commit 41e7790)
     - after (commit e3908c4)
   * - writes, reset 4.0 to 16.0 ns after the request, held six cycles
     - 16 fail (8 acknowledged from the second edge, 8 lost, COUNT = 0)
     - 0 fail
   * - reads, 8.0 to 20.0 ns, held six cycles
     - 18 fail
     - 0 fail
   * - reads, 8.0 to 20.0 ns, held four cycles
     - 18 fail
     - 0 fail

Each point was also run on its own to count the failures. Sign-off's RTL checks on the
mended top (``--only lock,design,bench,coverage,mutants``) passed: coverage 100% of
lines and 99.5% of branches, mutants 29 of 30 and 19 of 20 in control, the same two
survivors as before, outside the new logic. Four faults planted by hand in the new
logic were each caught by the case. The four-state reset check passed. The top grew
from 29,913 to 30,133 cells at synthesis with the same command; only two of them are
the new flops, and the rest is a different cell mix after flattening that was not
traced.
