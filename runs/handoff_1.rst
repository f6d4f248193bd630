Hand-off 1: views of the third pass and the top re-timed from them
===================================================================

``make handoff`` (commit 17d5e48) was pointed at the build of the third pass with
``HANDOFF_BUILD``, which it only reads. Its sign-off runs are signoff_tile_4 (PASS)
and signoff_top_3 (FAIL), and the top's sign-off folder is the same as the one saved
from signoff_top_3 (equal report, netlist and SPEF). The target wrote 26 files and the
manifest::

    handoff: 26 files in build/handoff, manifest build/handoff/MANIFEST.txt
    handoff: cgra_tile sign-off verdict PASS
    handoff: cgra_top sign-off verdict FAIL

    Sources that each run judged:
      cgra_tile: all 32 equal to the checkout
      cgra_top: all 32 equal to the checkout

Every GDS, LEF and Liberty file hashed the same as in the report of the run that
judged it. Once the next pass had cleared the top's results from that build, the
target failed as it should (``handoff.tcl: 1 files missing``, the top's
``6_final.gds``). It was then run on a folder of links to the saved sign-off folder
of signoff_top_3 and the third pass's GDS, which hash as that run's report says, and
wrote the same 26 files from the clean checkout at commit 88b4c4f. The three SPEF files of each level are byte for byte equal, since
sign-off extracts every corner with the kit's one set of rules.

Units of the constraints
------------------------

The first re-timing gave -1035.8 ps of setup at SS, with 17,915 failing endpoints.
Sign-off writes its constraints in ns, fF and kohm, while OpenSTA took the units of
the kit's Liberty (ps), so a ``reg_clk`` period of 4.069 ns was read as 4.069 ps.
Nothing in the file says which units it uses. Every handed-off SDC now begins with
``set_units -time ns -capacitance fF -resistance kohm``, which a timer in other units
refuses, and ``scripts/handoff_retime.tcl`` sets those command units before reading
it.

The parasitics check first counted 425 unannotated drivers. They are the outputs of
the clock tree's dummy loads (``clkload*``), which drive no net, so the check now
counts only drivers with a net.

Re-timing
---------

``make handoff-retime`` in OpenSTA, one session for each mode and corner:

=========  ==============================  ==============================  ==============
Corner     setup worst, TNS (endpoints)    hold worst, TNS (endpoints)     sign-off setup, hold
=========  ==============================  ==============================  ==============
func SS    -32.4 ps, -196.0 ps (18)        -21.2 ps, -1,454.1 ps (134)     -32.4, -21.2
func TT    +124.9 ps                       -19.8 ps, -1,635.1 ps (178)     +124.9, -19.8
func FF    +204.4 ps                       -28.1 ps, -2,270.5 ps (261)     +204.4, -28.1
shift SS   +5,533.7 ps                     +23.0 ps                        +5,533.7, -21.2
shift TT   +8,100.1 ps                     +6.2 ps                         +5,651.2, -19.8
shift FF   +5,714.6 ps                     -23.0 ps, -68.3 ps (9)          +5,714.6, -28.1
=========  ==============================  ==============================  ==============

In func the views give sign-off's figures at every corner, to the 0.1 ps, and the
same 196.0 ps of setup TNS at SS. In shift they do not. The handed-off SDC holds
``scan_en`` at 1, and OpenSTA then turns off every check on a scan flop's D pin
whose condition needs ``SE`` low::

    writer_table[1]$_DFF_P_ CLK D when: !SE*SI constant SE=1

Sign-off's shift hold equals its func hold at each corner and names the same
``in_data`` path, so it still times those D pins. Why sign-off does so was not
established. Shift setup at TT differs too and was not analysed.

The clock arrival at the reference pins of the port delays, read in the same
sessions, is the mean insertion delay that the SoC's tree has to match (early and
late, 5% OCV): ``clk`` 551.7 to 639.5 ps at SS, 418.2 to 485.2 ps at TT and 346.3 to
398.3 ps at FF; ``reg_clk`` 71.9 to 86.5, 51.9 to 61.5 and 41.8 to 49.2 ps.

Failing inputs
--------------

Each check was seen to fail on a bad input:

- ``make handoff`` on a copy of the build with the top's FF SPEF and one tile SDC
  removed: ``handoff.tcl: 2 files missing`` with both paths, and no hand-off left
  behind. With the tile's FF Liberty swapped for its raw model: ``1 files changed
  since the sign-off run that judged them``.
- ``make handoff-retime`` with the top's SS SPEF cut in the middle of a net:
  OpenSTA's ``syntax error`` at its last line. Cut at the end of a net instead, so
  that it reads cleanly with 25,847 of 42,751 nets: ``16904 drivers without
  parasitics from cgra_top_ss.spef``.

Not run
-------

``make handoff`` has not run inside ``make signoff`` from a clean checkout. The
re-timing reads the kit's cell libraries as installed, while sign-off's timing
reads its own copies of the SEQ libraries, which lack the ``when`` conditions of
the clock gates' checks (seen in the SS copies). In func that made no difference.
