bank-synth-2: clock gates of 16 bits and more
==============================================

The first synthesis of the bank at ``WAYS`` = 4 (bank-synth-1) inferred clock
gates for every enable of four bits or more. It gave 1,064 gates for 6,007
register bits, about six bits a gate, which would have left the clock tree
with over a thousand gated branches to balance. With enables of 16 bits or
more, bank-synth-2 gave 347 gates for 5,319 bits and kept plain enables on the
other 715 bits. The lines of the synthesis log are kept in
``tools/logs/bank-runs.txt``.

The synthesis script now gates only enables of 16 bits or more. The netlist
is smaller as well, because a gate with its enable logic costs more than the
multiplexers of a few bits.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - SLVT share
     - Estimated slack (ps)
   * - bank-synth-1
     - 19,873
     - 6,821
     - 1,064
     - 4,867
     - 0.9%
     - +6
   * - bank-synth-2
     - 20,067
     - 6,821
     - 347
     - 4,749
     - 1.5%
     - +1

Both runs kept every register of the RTL (6,821 flops, 569 a scan chain of
12). A width of 8 was not tried, because the clock tree of bank-cts-2 closed
setup and hold with 16.

The RTL then moved to five ways, which brings the bank nearest the 22,000
cells of the plan (bank-synth-3: 22,353 cells, 7,505 flops, 379 clock gates,
5 macros, 1.4% SLVT, area 5,417 um2). See bank-place-3 for what that meant for
the scan chains.
