r12: hot-spot straps clear of clock wires, M8 left narrow
=========================================================

The second attempt at keeping the frozen slack. Each new M6 or M7 pair may now
stand anywhere at least 2 um from the base pairs, where its band, widened by
0.3 um, holds the least clock wire, and M8 keeps its width since it lies over
the M7 clock trunks. ``signoff run signoff/gyulor_pdm_eco.toml --only
slack,power,ir,goals`` on the rebuilt hand-off database (commit 36c5dac).

Eight of the eleven M6 pairs found a band without a clock wire, none of the
three M7 pairs did, and 123 signal nets were routed again, eight of them clock
nets (against 16 in r11).

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           (VDD 1.97%, VSS 2.07%)
   FAIL  goals
         fail setup_slack_func_SS_ns: 0.031184 (at least 0.031265)
         fail hold_slack_func_FF_ns: 0.009859 (at least 0.009905)
         fail setup_slack_shift_SS_ns: 1.5463 (at least 1.5463)

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (frozen)
     - r11
     - r12
   * - static drop VDD, VSS
     - 2.80%, 2.48%
     - 1.97%, 2.07%
     - 1.97%, 2.07%
   * - worst setup, func and mbist at SS
     - +31.265 ps
     - +31.238 ps
     - +31.184 ps
   * - worst hold, every mode at FF
     - +9.905 ps
     - +9.835 ps
     - +9.859 ps

The drop is the same without the wider M8, so M8 stays narrow. A third
attempt swapped cells of the paths that lost slack for their other threshold
voltage in a trial on the routed wires (setup to LVT, hold data cells to
RVT). It found no data cell to swap on the worst setup paths of
``u_gradient``, whose cells are LVT already, nor on the scan connections that
lose hold, which have none, so it was left out. The goals stay open in
``signoff/pending`` with these figures: the straps cost under 0.1 ps, and
every mode keeps +31.2 ps of setup and +9.8 ps of hold.
