r022: function checks beside the flow in CI
===========================================

``.ci/run`` in a fresh clone at 0cccadd, and again with the commit that adds this record, each
from an empty build folder with an empty ``HOME``. Both runs were held to 8 of the machine's 15
cores (``taskset -c 0-7``), which other jobs shared.

Cause. CI took 2,473 to 2,662 s on the last two landings, against an aim of about 30 minutes.
The sign-off command's function checks (lock, design, bench, coverage and mutants) ran alone
before the flow and took every core that they were given, while the flow steps that followed use
8 threads at most. The two parts share only the sources.

Fix. The function checks now run as a background job beside the flow, with their output in
``build/ci/function_checks.log``, which is printed and counted at the first step boundary after
they end. They take ``-j 7`` and the flow 8 threads, so both fit 15 cores. The early run, which
took every core by default, now takes 8. Every step keeps its verdict line, and the script
closes with the missed list, the wall time and the count:

::

   == function checks ended, their log build/ci/function_checks.log follows
   == function: signoff run signoff/potto_mfi.toml --only lock,design,bench,coverage,mutants -j 7 --out build/ci/function
   == function passed in 385 s
   ...
   ci: wall time 706 s
   ci: 10 passed, 0 failed

Step times in seconds:

=============== ====================== =======================
step            before (0cccadd)       after
=============== ====================== =======================
function        342, alone, 8 cores    385, beside the flow
flow            44                     53
stitch          4                      4
early           223                    255
floorplan       16                     17
route           402                    349
final           0                      0
equiv           17                     14
shift           16                     14
reset_x         1                      0
wall time       1,065                  707 (706 by the script)
verdict         10 passed, 0 failed    10 passed, 0 failed
=============== ====================== =======================

The wall time fell by 358 s, about the length of the function checks. On 8 cores the flow
steps that ran beside them (flow, stitch, early) took about 15% longer, because 15 threads shared
the 8 cores, and the old script's route step ran while another job's sign-off loaded the machine.
On a machine of 15 cores the flow steps set the wall time, estimated at about 665 s from the
step times above.

Not checked: a run on 15 free cores, and a run on the CI machine itself, whose landings took
more than twice as long as these runs for the same steps.

With the ECO of release 1.1. ``.ci/run`` in a fresh clone at 4c89a0e, from an empty build folder
with an empty ``HOME``, on all 15 cores while a whole sign-off run with ``-j 4`` shared the
machine. The function checks of the ECO's configuration (its lock, design, bench, coverage and
mutants on the patched RTL) follow those of 1.0 in the background job, and the ECO stage, its
final, shift and reset checks and its equivalence follow the 1.0 flow:

=============== ======= =============== =======
step            s       step            s
=============== ======= =============== =======
flow            46      function        367
stitch          4       eco1_source     1
early           245     eco1_function   397
floorplan       18      shift           20
route           439     reset_x         0
final           0       eco1            143
equiv           20      eco1_checks     11
                        eco1_equiv      25
wall time       971     verdict         15 passed, 0 failed
=============== ======= =============== =======

The two function runs (764 s together) ended before the flow steps did, so the flow set the wall
time. Not measured: the same run on an idle machine.

At e1d09f4, after the ECO gained its buffers, the same CI on a fresh clone with an empty
``HOME`` and the machine otherwise idle passed 15 steps in 837 s (flow 37, early 219, route 344,
eco1 148, function 330 and eco1_function 388 s beside them).
