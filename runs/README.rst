====
Runs
====

Each row is one flow run that decided something.
WNS and TNS are setup slack at the slow corner in func mode, hold is at the fast corner, and area is the standard-cell area after the stage named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 47c13dd
     - detailed placement
     - -3.774
     - -130.5
     - -0.216 (ideal clocks)
     - not run
     - not run
     - 481,166
     - r01_first_place.rst
