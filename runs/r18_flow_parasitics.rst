r18: the 1.25 GHz grade's flow sees the sign-off's parasitics
=============================================================

Release 1.2's flow times placement, clock tree and routing repair on the
router's own parasitics, and the sign-off extracts with OpenROAD. We compared
the two net by net on release 1.2's routed layout (run r17,
``flow/results/final.def``). The reference is OpenROAD's extraction of that
DEF by ``flow/view_parasitics.tcl``, with the platform's via resistances and
the kit's rules. ``scripts/measure_parasitics.sh DEF FOLDER`` reruns it all:
the reference, then ``scripts/measure_parasitics.tcl`` in the router once with
the flow's settings and once with the grade's, and
``scripts/compare_parasitics.py`` on each SPEF. Ratios are router over
reference, over the 62,919 signal nets and the 473 nets of the clock trees.
The global routes are made afresh on the same placement with the routing
stage's layer adjustments, after the routed wires are taken out.

Cause
-----

Capacitance. With the kit's rules the router's extraction reads 98.0 pF
against 91.8 pF, 14.8% more at the median. A fit of the difference over each net's wire length by layer
gives 13% more capacitance a micron on M2, 5% to 7% more on M3 to M6 and 6%
less on M7, and short nets add about 7 aF at their two ends, which is why the
smallest nets are furthest off. The options that OpenROAD's extraction also
has do not explain it. OpenROAD's ``-cc_model 10`` and ``-context_depth 5``
give the router the same SPEF as its defaults, as do 20 and 10, and
``-coupling_threshold`` only decides which couplings are listed, not the
total. Smaller ``-cc_model`` and ``-context_depth`` lower the median but leave
the spread (``-cc_model 1 -context_depth 3``: median 1.053, 90th percentile
1.289). The router's older extraction engines give a median of 1.087, and its file of wire
widenings changed nothing here, since this layout has no widened wires.

Resistance. The router takes via resistance from the technology's cut layers,
which the platform's ``set_layer_rc -via`` fills in the session's units. The
flow reads the libraries first, so release 1.2's SPEF counts 17.2 ohm a V1 to
V3 via. In a session with no library read, the same lines leave 0.0172 ohm,
and the resistance median falls to 0.338, which would explain the missing via
resistance noted in r17. The last 2% is at the wire ends. OpenROAD lengthens
each wire by half its width at both ends, and the router does not:

.. code-block:: text

   m_axis_tdata[7], 2.286 um of M2 from its V1 to its V2, at 29.71 ohm/um
   sign-off   *RES 2 *112:4 *112:6 68.4576        (2.304 um)
   router     *RES 2 and 3, 33.9179 + 33.9179     (2.283 um)

A fit over all nets puts that at 0.4 to 0.65 ohm a via.

Estimates. Before routing the flow prices wires with the platform's
``set_wire_rc`` values (placement, 31% more capacitance and 26% less
resistance than the extraction at the median) and, from the routing stage on,
foretells extraction from the kit's rules, so the global-route estimates
carry the same 13% of capacitance as the router's extraction.

Fix
---

``tools/layout_1250.tcl`` has the procedures of ``tools/layout.tcl``, and its
``use_extraction_rules`` names a copy of the rules with the coupling and
fringe capacitance scaled by layer (0.80 on M2, 0.89 on M3, 0.935 on M4,
0.945 on M5, 0.95 on M6, 1.05 on M7). The factors are a least-absolute fit of
the log ratio net by net, so that the median lands on 1, and a second round
moved none by more than 0.006. ``flow/grade_1250/parasitics.tcl`` sets the
via resistances with the half ohm added, which the router's extraction then
counts, and per-layer values for estimates without rules, fitted the same way
to the global-route estimates. It keeps the platform's signal wire value for
placement. A single value a micron brought both medians to 1.00
(``set_wire_rc -signal -resistance 5.15E-02 -capacitance 1.32E-01``), but on
the 1,494 nets over 12.8 fF it read 0.68 of the capacitance and 2.6 times the
resistance (platform value 0.89 and 1.64), so it would price long nets
further from the extraction than now. The router's estimates foretold from the scaled rules
read 0.91 and 1.10 there.

.. list-table:: median ratio, 10th to 90th percentile in brackets
   :header-rows: 1

   * - stage
     - settings
     - C, all nets
     - R, all nets
     - C, clock nets
     - R, clock nets
   * - extraction
     - flow
     - 1.148 (1.060, 1.387)
     - 0.981 (0.973, 0.990)
     - 1.120 (1.017, 1.182)
     - 0.977 (0.973, 0.986)
   * - extraction
     - grade
     - 0.998 (0.926, 1.154)
     - 0.999 (0.993, 1.005)
     - 1.017 (0.977, 1.054)
     - 0.996 (0.995, 1.001)
   * - global route
     - flow
     - 1.128 (0.883, 1.555)
     - 0.997 (0.835, 1.398)
     - 1.123 (1.001, 1.225)
     - 0.989 (0.937, 1.049)
   * - global route
     - grade
     - 1.001 (0.774, 1.350)
     - 1.018 (0.858, 1.433)
     - 0.999 (0.888, 1.093)
     - 1.021 (0.950, 1.101)
   * - placement, wire values
     - flow
     - 1.312 (0.931, 1.893)
     - 0.741 (0.543, 1.184)
     - 1.310 (1.090, 1.511)
     - 0.659 (0.567, 1.046)
   * - placement, wire values
     - grade
     - 1.312 (0.931, 1.893)
     - 0.751 (0.557, 1.188)
     - 1.323 (1.118, 1.511)
     - 0.666 (0.575, 1.047)
   * - placement, rules named first
     - flow
     - 1.160 (0.892, 1.660)
     - 1.033 (0.854, 1.554)
     - 1.116 (0.991, 1.251)
     - 0.928 (0.849, 1.019)
   * - placement, rules named first
     - grade
     - 1.035 (0.791, 1.449)
     - 1.051 (0.868, 1.593)
     - 0.999 (0.886, 1.122)
     - 0.953 (0.865, 1.134)

The extracted total is now 91.4 pF against 91.8 pF. The same settings on the
1.25 GHz grade's first routed layout (64,197 nets) gave 0.999 (0.927, 1.148) for capacitance and 0.999 (0.993,
1.003) for resistance on extraction and 0.998 and 1.019 on the global routes.
The comparison fails as it should on the router's own SPEF of r17 (exit 1,
``all capacitance median 1.148, clock capacitance median 1.120``) and with
exit 2 on a missing file, an empty file and a file that shares no net with
the reference. ``use_extraction_rules`` stops on a rules file with no
capacitance table.

Left over
---------

The extraction's spread comes from the smallest nets. Nets under 0.1 fF, a
third of all, keep the few attofarads at their ends (median 1.05, 90th
percentile 1.26), while on nets over 1.6 fF the medians are within 2% and the
10th to 90th percentiles within 0.94 to 1.03. Placement estimates reach the medians only
when the rules are named before them, and then read 3.5% more capacitance and
5% more resistance, with clock resistance 4.7% low. The grade's flow does not
use these files yet. The stages read ``tools/layout.tcl`` and only the
platform's values, the finish stage extracts with the kit's rules by name, and
no layout of the grade has been run with them, so their effect on slack and
buffer count is not measured.
