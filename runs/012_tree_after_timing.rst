Run 012: clock tree and setup repair on the RTL with the timing fixes
=====================================================================

The RTL of run 009 (placed WNS -41.9 ps) was taken through the tree stage (2 threads) and the timing
repair stage with setup repair (``make repair THREADS=8``), with the flow of commit a4b748f. The tree
stage moved 4 of 11 late macro feeds one stage up and ordered the chains by clock leaf (3,764 links
between leaves).

After the tree, with propagated clocks, the slow corner misses by far more than at placement:

.. code-block:: text

   worst slack max -349.91
   worst slack min -121.83

Setup repair then ran for over 200 passes. WNS fell to -193.9 ps within 90 passes and stayed there,
while TNS went from -80.1 ns to -60.4 ns over 3,401 failing endpoints. The worst endpoint is the enable
of stage B's clock gate in each translation pipeline:

.. code-block:: text

   Iter | ... |   WNS    |    TNS     | ... | violations | worst endpoint
     0* | ... | -349.906 |  -80092.7  | ... |   3401     | gen_pipe\[1\].u_pipe.u_b_gate.u_icg/ENA
    90* | ... | -193.936 |  -65876.7  | ... |   3401     | gen_pipe\[1\].u_pipe.u_b_gate.u_icg/ENA
   210* | ... | -193.936 |  -60377.2  | ... |   3401     | gen_pipe\[1\].u_pipe.u_b_gate.u_icg/ENA

A clock gate's enable is checked against the gate's own clock pin, which the tree reaches well before
the registers below it, while the enable is launched by registers at the end of the tree. With about
450 ps of insertion delay the gate loses most of the latency below it, and placement, with ideal clocks,
does not see this. Stage B's load enable (``b_load``) is a late signal of the pipeline, so it is the
first to fail. The fixes are in the RTL and the tree: stage B's enable computed a cycle earlier or the
gate dropped for a load enable on the registers, and less insertion delay (519 ps against the 350 ps
target, run 010).

The repair was stopped at the end of the session, so no repaired database was kept and no hold figure
exists for this RTL.
