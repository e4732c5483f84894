Runs
====

``runs.csv`` holds one row for each run of a level. Slacks are in ps at the
slow corner (setup) and the fast corner (hold), in the functional mode, with
5% derates and the 30 ps setup and 10 ps hold uncertainty of the constraints.
Slacks of synthesis are its own estimate. Placement is timed with ideal
clocks, the clock tree stage with propagated clocks and estimated wires, the
global route on its routes and a routed stage on extracted wires. Area is the
area of cells and macros in um2 (Liberty area after synthesis, LEF area after
placement), and cells counts every instance but taps and fillers. Overflow is
the tracks over the global router's adjusted capacity at the end of the global
route stage, and DRC the markers that the detailed router leaves. Both count
only once the design is routed.

Each run that decided something has a record here, named after its run.

At a routed top the stage's own timer gives the ``rst_n`` to ``req_ready``
feed-through the late arrival of its reference clock pin at one end and the
early one at the other, so the routed rows of the top show that path's
negative slack. The sign-off rows, which take one arrival, give the design's
figures. The ECO row has no slack of its own; its sign-off rows give it.
