Top route 2: the second pass in detailed routing
================================================

Detailed routing of the second pass started from global route 2 (run top_grt_2) on 11
threads, beside the tile's ECO. Its first iteration took 66 minutes (11 h of CPU) and
left more violations than the first pass's (18,049), most of them local spacing and
short markers on M2 to M4::

    [INFO DRT-0199]   Number of violations = 27179.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    442      0    250      0     69      0     12      0
    EOL                  0   1426      0    550      0    368      0     38      0      5      0      0
    Metal Spacing      264    726      0   1362      0    502      0     48      0      9      0      4
    Recheck              9   2209      0   1535      0    610      0    185      0     61      0      5
    Short                0   3452    185   1078     43    949     30    159     22    175      5      5
    eolKeepOut           0   6363      0   1764      0   2011      0    219      0     30      0      0
    Total wire length = 726499 um.

The second iteration had reached 30% (22,030 violations) after 23 minutes. At that
pace the route could not end, and the top could not be signed off, inside the working
session, so the run was stopped to give its cores to the tile's ECO and sign-off. It
has no final database, no GDS and no sign-off run. The first pass (runs top_route_1 and signoff_top_1) remains the top's latest
sign-off.

What the next pass of the top has to take up, from this one's records:

- Hold on ``u_control.spine_read`` (-18.9 ps at FF after global routing) against the
  ``reg_clk`` to ``clk`` crossing on the same D pins (-7.8 ps at SS): delay on the
  spine context's side of the read multiplexer, or a ``clk``-side copy of the held
  address loaded once the synchronized request has arrived, so that the crossing
  no longer runs through the multiplexer.
- Detailed routing time: about 66 minutes for the first of some eight iterations on
  11 threads. The derate of 0.15 at global routing packs M2 to M4 more densely than the
  first pass's (whose abstract left the tiles' M2 to M5 open); whether the 0.20 derate
  with a few more rounds costs less here was not tried.
