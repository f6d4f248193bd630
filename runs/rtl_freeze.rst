RTL freeze
==========

The RTL of both levels is frozen at commit c246204, its last change (the spine
context's own reset register). From here on the RTL changes only for a fault that a
bench run, a sign-off check or a review finds, each with its reason in the commit.

The first pass through routing (runs tile_route_1, tile_eco_1, top_cts_2 and
top_grt_1) called for no RTL change. Its misses lie in the flow: port buffers on two
scan outputs (fixed by ECO), the deck's rules at cell pins, and the top's clock tree.

At the freeze the bench passes its eleven runs bit-exactly against the model, line
and branch coverage are 100% and 99.4% at the top and 100% and 100% in the tile, and
the mutant draws catch 29 of 30 at the top and 27 of 30 in the tile (run
signoff_function_2). Coverage and mutants run in CI at both levels on every landing
(``make test``).
