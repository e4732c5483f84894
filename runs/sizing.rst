First synthesis and the way count
=================================

The bank was synthesized at three way counts with the project's synthesis
script (SS corner, LVT, RVT and SLVT libraries, registers kept, clock gates
inferred, 1,000 ps clock), before any layout. The specification sets
``WAYS`` within 3 to 6 to bring the bank nearest 22,000 cells.

=========  ======  =====  ===========  ======  ==========
``WAYS``   Cells   Flops  Clock gates  Macros  SLVT share
=========  ======  =====  ===========  ======  ==========
3          17,618  6,153  315          3       0.9%
4          20,067  6,821  347          4       1.5%
5          22,273  7,505  379          5       1.0%
=========  ======  =====  ===========  ======  ==========

``WAYS`` = 5 is 273 cells from the target and ``WAYS`` = 4 is 1,933 away, so
the bank default is now 5 and the design carries 24 macros (20 in the banks,
4 at the top). The bank's 7,505 flops no longer fit 12 chains of 600, so the
bank has 14 scan chains. The top's own logic, synthesized with the banks as
black boxes, has about 60,000 cells and 12,200 flops, so the top has 24
chains and the ports carry 80 in all.

``WAYS`` = 6 was not synthesized with this script. An earlier synthesis of the
RTL at 3, 4 and 6 ways with another script gave 21,044, 24,030 and 31,547
cells, which puts 6 ways well above the target too.
