.. ============================================================================
.. place-09.rst  Mended RTL with its paths cut
.. ============================================================================

=============================================
Run place-09: the mended RTL with paths cut
=============================================

1 Setup
=======

``make place`` with ``NUM_THREADS = 8`` and the defaults of
``flow/Makefile``, in an empty build folder, on the tree of 2004a79 with the
tracker commit 09207a4 merged (f7d1b40, a merge kept off main). It holds
the mends of design review R34 to R37 (runs place-07 and place-08,
``runs/place-07.rst``) and the path cuts of the governor (cc26232 to
730f789), the miss queue (865fafc to c300088), the port (27cdb7e to
a8ee0c0) and the first two of the tracker (825225b, 09207a4). The last
tracker change, bf3647b (issue fields muxed per arbiter half), came after
the run and is on main without a placement of its own. Slack is that of
``place_summary.txt`` (``func``, SS, placement parasitics, ideal clocks).

2 Results
=========

The table below compares the run with place-08 and with the released RTL.

===========================  ============  ============  ============
Figure                       signoff-04    place-08      place-09
===========================  ============  ============  ============
cells after synthesis        116,696       122,308       123,371
worst setup slack            +0.3 ps       -81.6 ps      -60.7 ps
total negative slack         0.0 ps        -141,049 ps   -163.4 ps
worst hold slack             +12.2 ps      +12.1 ps      +11.7 ps
utilization                  52.3%         52.7%         52.9%
SLVT share of logic cells    not read      1.3%          0.4%
===========================  ============  ============  ============

Two groups still fail, both from the tracker's fill entry:

.. code-block:: text

   -60.7     1  tracker.offer_uncached  <- tracker.fill_entry[1]
   -51.7    14  fill_data[*]            <- tracker.fill_entry[1]
    +0.6    16  tracker.joinable[*]     <- governor.config_sram.ram/rd_out[5]
    +0.7     4  miss_queue.credit_free[*] <- miss_queue.pick_onehot[3]
    +0.8    32  tracker.state[*]        <- g_bank[0].bank.sweep[76]

3 Diagnosis
===========

The fill path selects the entry under ``fill_entry`` (16-to-1), runs about
ten levels of logic, and then crosses the block on one net: a BUFx16f drives
37.8 fF, and the last gate before ``offer_uncached`` arrives 165 ps later.

.. code-block:: text

     2   37.8   30.9  733.9 v place4383/Y (BUFx16f_ASAP7_75t_SL)
     1    0.7  165.1  899.0 v _198089_/Y (AO22x2_ASAP7_75t_SL)
                      -60.7   slack (VIOLATED)

The same logic reads +28.4 ps on the synthesized netlist without wires, so
the loss is the wire between the tracker's fill logic and the register,
which placement put at the banks' side. The fill offer has to be
registered near its logic, or the selected entry's fields registered a
clock earlier, before a full run. No full run was started.
