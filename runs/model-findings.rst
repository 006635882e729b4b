Protocol-model findings in the RTL
==================================

The pipeline model found two faults in the hazard table's release rules,
which commit ``2e8b2dd`` fixed in the RTL: a priority that rotated every
cycle let one head be passed over without bound, and an erroneous retire
sampled at the edge that allocates its entry freed the new holder. Commit
``3f935c7`` turned each of the models' counterexamples into a case of the
bench's ``hazard`` run.

To see that the cases catch the faults, the ``hazard`` run was repeated
with the hazard table of commit ``c7015ad``, from before the fix, and the
rest of the tree at ``3f935c7``. It failed with six errors, among them:

::

   ERROR: hazard cycle 6736 (7483000): entry 0 given to a snoop header while still outstanding
   ERROR: hazard cycle 6768 (7519000): case early_retire: the payload did not leave ahead of the real retire
   ERROR: hazard cycle 7689 (8542000): case starve_0: the response was passed over 3 times

.. list-table::
   :header-rows: 1

   * - Hazard table
     - ``hazard`` run
     - Header rate in ``workload``
     - Mutants caught
   * - before the fix (``c7015ad``)
     - fails, 6 errors
     - 1.978
     - 29 of 30, 20 of 20 (bench of ``c7015ad``)
   * - after the fix (``3f935c7``)
     - passes
     - 1.972
     - 29 of 30, 20 of 20

The surviving mutant, a bank's read enable stuck at 1, changes no output,
because a bank's read data is used only in the cycle after a real read of
that bank, at the same address.
