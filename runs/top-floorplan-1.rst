top-floorplan-1: the L outline and the top power grid
=====================================================

``scripts/top_floorplan.py`` derives the outline from the bank's LEF and the
top's synthesized cell area. With the bank at 154.44 x 78.3 um and the top
logic cells of top-synth-2 (flops counted as scan flops), the top logic
region comes out 154.9 um wide and 141.5 um tall at 55% of its free area, and
the L is 511.65 x 312.12 um with the notch from x = 157.03 um and
y = 91.26 um. Every
bank channel is 11.88 um or less. The die and core are polygons, so rows,
taps, pins and the grid all follow the L.

The first floorplan stopped at macro placement, because the descriptor pair
(45 um plus 20 um kept for the ingress) and the queue pair (86.5 um) do not
fit side by side across the top logic. The descriptor pair now stands halfway
up the west side, and the queue pair keeps the southeast corner.

The grid then failed to build:

::

   [WARNING PDN-0232] The grid "banks - u_bank0" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

Two things were wrong. The grid script blocked M6 over the banks and the
channels with obstructions, to keep M6 straps off them, and those
obstructions also refused the M6 landing of every stacked via from M8 to the
banks' M5 supply pins. And with M8 straps every 21.6 um, a channel of
11.88 um could lie between two M8 straps of one net, so its M5 strap pieces
reached no mesh and were dropped, which left the channel rails open. M6 pairs
that lay under an M8 strap also refused the stacks of the other net, which
cut the whole VSS rail grid off the mesh in one trial.

The grid is now built in two passes. The first builds rails, M5 and M6
straps and the M8 and M9 mesh with M6 blocked over the banks only. The second
keeps that grid and adds the stacked vias onto the banks' pins. M8 carries a
strap of each net every 10.8 um, so every channel is crossed by both nets,
and the M6 pairs sit midway between M8 straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Bank vias
     - Channel rails
     - check_power_grid after placement
   * - M6 blocked over banks and channels, M8 every 21.6 um
     - none
     - open
     - not reached
   * - Two passes, M6 blocked over banks for the first, M8 every 10.8 um
     - on every bank
     - joined
     - VDD and VSS pass

A run in between read bank views written before the bank grew to 14 scan
chains a bank, while the package already had 14, and the pin script stopped
on ports it had no place for. The floorplan script now compares the chain
count of the bank view with the package and stops with a message when they
differ.

The floorplan check (``scripts/check_top_floorplan.py``) was given the bad
input ``tests/cases/top_floorplan_bad.def`` once. It reported 13 failures,
among them:

::

   FAIL u_bank2 orientation N, expected FS
   FAIL channel bank 0 to bank 1 15.000 um (at most 12.0)
   FAIL no pin faces the notch (1 do, such as req_valid)
   FAIL L2 pins on ['M5', 'M6'], expected ['M5', 'M7']
   FAIL signal routing ends at M9, expected M7
   check_top_floorplan: FAIL (13 failures)

Not checked: the grid's static IR drop, and DRC of the stacked vias with the
cut pitches used (0.078 um from M5 to M8, 0.114 um from M8 to M9).
