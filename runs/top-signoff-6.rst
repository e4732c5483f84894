top-signoff-6 and top-signoff-7: trial checks of the top on the widened bank
=============================================================================

A second checkout built the top (top-route-11) on the bank of bank-route-5,
whose M5 supply straps are 0.216 um wide. Its final DEF is byte for byte the
one that the main checkout's flow of commit ``9bb30b5`` built afterwards. The
flow's route report gave setup -23.2 ps and hold -48.6 ps on the ``rst_n``
to ``req_ready`` path alone, which its timer always misses (the sign-off
command passes it), 83,583 cells and no router marker.

The sign-off command then ran two partial checks on it, each with its own
output folder:

- top-signoff-6, ``--only ir`` (23 minutes): 0.94% on VDD and 1.03% on VSS.
- top-signoff-7, ``--only placement,routing,parasitics,slack,corners,power,exceptions,record``
  (62 minutes, beside other runs): every check passed but ``record``. Setup
  slack +17.0 ps at SS, hold slack +13.5 ps at FF, 1,042,200 um of wire.

Both figures of power and IR drop are wrong, and the IR rows were taken off
``signoff/pending`` on the strength of the first (commit ``0fbce6d``). The
command counts a bank with the power of the bank's own run only when that
run says PASS on the same GDS. The checkout held the report of bank-signoff-4
(another GDS) for the first check and that of bank-signoff-5 (verdict FAIL,
on ``record``) for the second, so all four banks drew nothing: the IR
script lists each ``u_bank`` with 0.0 W, and top-signoff-7 measured 46.7 mW
against the 239.3 mW of top-signoff-4. The IR figures therefore hold only for
the top's own cells. The drop at the banks is measured by the next whole run,
top-signoff-8, which follows a bank run that records its figures.

Setup and hold do not depend on the banks' power, and stand.
