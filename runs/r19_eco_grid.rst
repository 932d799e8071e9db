========================================================
r19: Clean-Checkout Run Stopped at Open Fill Supply Pins
========================================================

A clean checkout of commit 219a17d (moved to 04d23b8, which only empties
signoff/pending, before any sign-off started) ran ``make -k signoff views
views-compare SIGNOFF_ARGS=--record`` from 10:18 UTC. It was the first run
of the ECO route with held nets (``runs/r18_hysteresis_eco.rst`` section
5). Release 1.0's final DEF and netlist came out equal to run r16's byte for
byte, and the ECO's final DEF equal to the working build's. The sign-off of
release 1.1 then found:

.. code-block:: text

   PASS  lock, size, placement, structure, design, crossings, coverage
   PASS  frozen       6 of 6 items passed, 1031 s
   FAIL  grid         8 of 9 items passed, 377 s
         fail pins: 305774 supply pins are on no net of their kind (global_connect
              ties cells that were added late): FILLER_0_10670/VDD, FILLER_0_10670/VSS, ...

The ECO's last steps read the routed DEF into a new database, and a DEF
carries no supply connection rules, so ``global_connect`` after the fill
was put back joined nothing: every fill cell's two supply pins were open.
The run was stopped. The load step now gives the grid stage's connection
rules again (the sensor's supply pin first), and the finish stops with an
error if any supply pin is left open. The fix changes no placement or
signal wiring: the ECO's components and the arrivals at the loaded leaves
are the same as in this run. Run r20 repeats the run on the fix.
