top-route-6 and top-route-7: trials of a wider M8 pair and denser M5
=====================================================================

Both trials ran in a second checkout with its own build folder, from the
synthesized top of top-route-5 and the bank views of bank-signoff-4, through
``make gds-top`` (6 threads), while top-signoff-3 ran.

top-route-6 had M8 straps of 0.672 um with 0.408 um between the two straps of
a pair, and the core's M5 straps every 5.4 um. The router left 58 markers,
all metal spacing on M8 between VDD and VSS: the technology LEF asks for
0.5 um between wires wider than 0.5 um that run side by side over 1.8 um.
The route report failed it ("58 markers left by the router").

top-route-7 had 0.5 um between the straps, and routed with no marker. The
sign-off command's IR check alone (``--only ir``, its own output folder) read:

===========  ==================  ======================================
Supply       top-signoff-3       top-route-7
===========  ==================  ======================================
VDD          2.06% (14.4 mV)     0.93% (6.52 mV, a descriptor memory)
VSS          2.30% (16.1 mV)     1.04% (7.25 mV, a descriptor memory)
===========  ==================  ======================================

The command then asked for the two IR rows of ``signoff/pending`` to be
removed. These figures do not hold: the second checkout had no sign-off
report of the bank, from which the top takes each bank's power, so the banks
drew no current and the worst points lay at the memories. With the bank's
report in place the same grid read 1.96% and 2.05% (top-signoff-4). The DRC deck judges M8 spacing against 1 um for edges over 1 um
long (``M8.S.8``), a rule that stock blocks break too and that the command
does not judge. The grid of the main flow takes 1 um between the straps of a
pair, which meets it outright, at the cost of putting each bank's centre line
0.5 um instead of 0.25 um from the strap edges (top-route-8).
