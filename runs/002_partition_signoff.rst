Partition to sign-off
=====================

The partition was taken from synthesis to GDS at read-ahead depth 1 and put
through the sign-off command twice. The first run passed every check but
two:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 60 pins over; worst g_entry[5].flit[12]$_DFF_P_/SE 0.5379 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for column_pair

The scan enable reaches every flop, and the repair before routing had left
an INVx1 driving seven SE pins of the row 5 entry register. The flow's own
extraction read that net at 0.34 ns, where sign-off read 0.54 ns, so the
routed repair stage, which only ran on a setup or hold miss, never saw it.
The routed repair stage now repairs slew on every pass with a margin of 40%,
and the flow times ``scan_en`` as data with a loose bound, so that its
buffer tree is built and kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, sign-off (ps)
     - +23.2
     - +25.0
   * - Hold slack, sign-off (ps)
     - +13.3
     - +13.4
   * - Slew misses at SS
     - 60
     - 0
   * - Router violations
     - 0
     - 0
   * - Cell area (um2)
     - 5,820
     - 5,776
   * - Verdict
     - FAIL (electrical, record)
     - PASS

The second run ended ``SIGNOFF PASS column_pair: 27 passed`` and wrote the
figures to ``runs/signoff.csv``. Its DRC check ran the flow's deck on 125 of
the die's 624 windows, as the command does for a die of this size, and the
SRAM paths rest on typical-only views, so their slack is an estimate.
