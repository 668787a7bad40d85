r044: the layout of the reviewed crossing, failing three scan outputs
=====================================================================

``make THREADS=8 final gds views`` from synthesis on at b374b60, the RTL after the review of the
core reset crossing, with every flow setting of r043. The route, the ECO and the final reports
ran clean except for one class of path:

.. code-block:: text

   FAIL final_setup_func_6400_ss: worst slack -14.5 ps
   class                                      ends     worst  worst endpoint
   scan outputs                                  3     -14.5  scan_out[4]

The ECO stage's own timing had closed at +15.0 ps at 1.6 GHz, the floor of its threshold recovery.

Cause. The scan pins stand together by the south-east corner (x 194.7 to 206.2 um on the south
edge), while the chains end where the Hilbert order cuts them: chain 4 ends on
``u_sc0.record_info[62]`` at (107.4, 139.3) um, and ten of the sixteen chain ends sit 110 to
180 um from their pins. Each such path crosses the die behind the small buffers that the repairs
left (a BUFx2 drove 33 fF at 268 ps of slew on scan_out[4]). The ECO's session, which holds two
corners of three modes, reads the same path +2.1 ps on the final database, against -14.5 ps in the
final report's session of one scene: the SDC's port budgets take a reference register at the
clock's mean arrival, the two sessions pick different registers, and the final report's shares
less of the tree with the chain's end (11.4 ps of reconvergence credit against 22.7 ps, and a
latency 5.3 ps earlier). The sign-off command, with a third reference register, read every setup
item at 1.6 GHz as met (``--only timing``, 39 of 39 items, worst +14.1 ps on sc1's host write-data
bit 71 into C1).

Fix. The ECO stage now repairs the functional modes' scan ports against 30 ps more external delay
than the constraints give (77450a8), which covers the difference between the sessions; r045 lays
the same RTL out with it.

============================== ============================
figure (flow)                  r044
============================== ============================
setup at SS, 1.5 GHz           +27.2 ps (ECO session +46.4)
setup at SS, 1.6 GHz           -14.5 ps, three scan outputs
hold, worst                    +5.9 ps (shift FF)
hold and delay cells           367.97 um2 (2.42%)
SLVT share                     6.30% of 94,189 cells
router violations, overflow    0, 0
============================== ============================
