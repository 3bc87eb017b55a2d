Detailed route
==============

The first two detailed routes stopped in their first iteration with DRT-0255 on macro pins, for example::

    Failed to find a path between pin transmit.macros\[1\].store.memory/wd_in[107] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net transmit.macros\[1\].store.write_data\[107\] in
    worker of routeBox ( 287280 71820 ) ( 291270 75810 ).

Cause
-----

Every failing pin belonged to a transmit macro or a residual buffer macro. Two faults were found by reading the
database around them. Each macro pin is a 24 nm square on an M4 track of the macro's own LEF (0.012 um plus a
whole number of 0.048 um pitches), and the macros stood 24 to 36 nm off the die's M4 tracks in y (at 3.63,
1.08, 56.58 and 48.18 um). Several macros also face the back of a neighbour across a channel of 3.3 to 5 um
without rows, and an M5 supply strap stood in each channel, in one case 0.3 um from the pins. The first fix
alone, cutting the straps out of the channels, left 27 errors of the same kind, among them pins that face open
rows, so the track offset was the main cause.

Fix
---

At commit f930151 the macros sit on whole M4 pitches (3.648, 1.104, 56.544 and 48.144 um), and the grid cuts
the M5 straps and their vias out of every pin channel over the length that the two macros share (10 cuts in 6
channels, both supply nets still pass check_power_grid). Detailed routing then reached 0 violations in its
fourth iteration and took 14 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
   * - Violations
     - 14,001
     - 579
     - 1
     - 0

Repair after routing
--------------------

On extracted parasitics the routed block had func WNS +22.7 ps at SS and hold -4.7 ps at FF. The ECO stage
repairs hold with a 10 ps margin. A first version routed only the nets that the repair touched, and the
router's connectivity check then found 195 nets broken. The stage was changed to remove every signal wire and
route again, which took 20 minutes and left hold at -15.1 ps at FF on other paths, mostly residual buffer
macro inputs. An incremental round tried on a copy of the final database, with parasitics read from a SPEF
instead of extracted in the session, then routed 1,332 nets to 0 violations with no broken net and left hold
at +2.4 ps at FF and WNS +25.2 ps at SS. Its first run as the ``15_fixes`` stage, which extracted in its own
session, broke 5,871 nets, and that showed the cause: extraction drops the router's patches from the database
that it runs on, which 'signoff help layout' also warns of. The stage now extracts in a separate session and
reads the SPEF (runs 9 and 10).

Not checked here: the incremental round's slack was read from the flow's own extraction, not from sign-off.
