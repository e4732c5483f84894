equiv-routed-1: routed netlists proved equal to the RTL
========================================================

The sign-off command's RTL check of the top passes, but in top-signoff-14 it
settled 219 of its 38,069 compare points (the decode products,
``u_decode.t3_high_product_q``) by 20,000 random cycles and not by a proof.
CI proves only the bank's placed netlist. ``make equiv-routed`` now runs the
equivalence checker on the routed netlists of both levels, as one of the
project's own checks, at commit ``af6ae13`` plus this change. The databases
are those of bank-signoff-12 and top-signoff-13, and of the ECO's
bank-eco-signoff-6 and top-eco-signoff-7.

The top's RTL leaves out the bank, so the four banks and the four memories are
boxes in both designs, and their pins are compared. ``scan_en`` is held low,
and the scan outputs are taken off both designs. The checker's report states
what its proof assumes: ``scan_en`` at 0, the reference starting in whatever
state serves, the registers not paired one to one, and the boxes compared at
their pins alone.

=======================  ==========  ==============  ========  ===========
Netlist                  RTL         Compare points  Time      Verdict
=======================  ==========  ==============  ========  ===========
bank, routed             frozen      835             6.4 s     equivalent
top, routed              frozen      1,457           13.7 s    equivalent
ECO bank, routed         patched     835             10.6 s    equivalent
ECO top, routed          frozen top  1,457           13.2 s    equivalent
ECO bank, routed         frozen      835                       not equal
top, one gate changed    frozen      1,457                     not equal
=======================  ==========  ==============  ========  ===========

The last two rows are bad inputs, which must fail. The ECO's bank differs
from the frozen RTL at one output, ``evc_word_en``, which is the ECO's change.
The changed top is a copy of the routed netlist in which the AND gate that
drives ``u_decode.t3_high_product_q[0]`` was made an OR gate. Neither copy is
kept, because both are made from build products.

The decode products that the sign-off command left to random cycles are
therefore proved in the routed top. The command's own check is unchanged, and
its figure stays as it was.

The same target at commit ``cfefb26``, in the clean checkout whose call of
``make signoff`` gave top-signoff-14, passed on that call's databases of both
versions (bank-signoff-13, top-signoff-14, bank-eco-signoff-6 and
top-eco-signoff-7).
