RTL freeze
==========

The RTL is frozen at commit ``53707fc`` (``rtl/``, with the bench in ``tb/``, the
reference model in ``model/`` and its vectors in ``tests/cases/``). From here on
an RTL change needs a reason from a report, a review or a failing test, and it
is recorded in this folder with that reason.

The runs after that commit called for no RTL change. The partition's second
pass to GDS fixed its grid and a memory output's load in the flow, and its whole
sign-off passes on the frozen RTL. The top's back end needed changes to its
floorplan, clock tree and routing settings only. The synthesis mismatches found
earlier (a constant-looking pacing flop, a variable slice of a packed output
port) were RTL fixes made before the freeze.

Coverage joined CI at the freeze: ``make ci`` runs the coverage check of both
levels with the bench and the mutants. At the freeze the bench covers 98.8% of
the top's lines and 98.3% of its branches, and 100% and 99.3% of the
partition's (sign-off's coverage check, the partition's figures from its
second whole run).
