r21: whole sign-off of the 1.25 GHz grade
=========================================

With the fitted parasitics of r18 in every stage, the grade was built again
from synthesis (``make GRADE=1250 final gds`` at commit ef91424) and the
sign-off ran whole on it (``signoff run signoff/gyulor_pdm_1250.toml``,
28 minutes). Every check passed but ``record``, which had no row of the grade
yet and needs a run with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed   (survivors 6 and 17, as in release 1.2)
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed   (92,863 markers in 14 stock rules, not judged)
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   ERROR record       runs/signoff.csv has no row for gyulor_pdm_1250
   SIGNOFF FAIL gyulor_pdm_1250 (not signed off): 28 passed; failed: record

The flow now over-fixes less, so the layout carries less repair and has less
slack to spare. The router's own figure and the sign-off's now differ by
2.6 ps, where they differed by 4.2 ps the other way before:

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (kit's rules in the flow)
     - r21 (fitted rules)
   * - setup slack, SS, router at the final stage
     - +23.0 ps
     - +18.8 ps
   * - setup slack, SS, sign-off
     - +27.2 ps
     - +16.2 ps
   * - hold slack, FF, sign-off
     - +9.0 ps
     - +9.7 ps
   * - repair buffers and inverters at placement
     - 1,865 and 2,568
     - 1,478 and 2,503
   * - clock skew, sign-off
     - not run
     - 27.5 ps
   * - power over the virus stream
     - 81.7 mW
     - 80.7 mW
   * - worst drop, VDD and VSS
     - 14.2 mV (2.03%), 12.5 mV (1.78%)
     - 13.7 mV (1.95%), 12.4 mV (1.78%)

The DRC draw counts one stock rule more than release 1.2's 13. Stock blocks of
the kit break it as well, so the sign-off does not judge it, and we did not
trace which rule it is. The release run gives the grade its recorded figures.
