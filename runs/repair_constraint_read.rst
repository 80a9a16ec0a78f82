Repair after the tree: constraint read time
===========================================

The first timing repair after the tree printed nothing for over ten minutes after loading the database. It was
still reading ``constraints/gienah_efc_func.sdc``: with ``::clock_tree_built`` set, each ``at_mean_arrival`` call
times every register's clock pin again, and the SDC calls it for each of the three clocks and once more for each
of the 48 scan ports. The session was stopped after 6:50 minutes of CPU time without having finished the read.

The flow now reads the SDC through ``read_constraints_once`` (flow/layout_common.tcl), which keeps each clock's
answer for the length of one read. The constraints themselves are unchanged. The same read then took about three
minutes, and the repair ran through:

.. list-table::
   :header-rows: 1

   * - Step (slow setup, hold at both corners)
     - Setup WNS
     - Setup TNS
     - Hold WNS slow
     - Hold WNS fast
   * - before repair
     - -0.351 ns
     - -4.871 ns
     - -0.880 ns
     - -0.358 ns
   * - after setup repair
     - 0.012 ns
     - 0
     - -0.880 ns
     - -0.358 ns
   * - after hold repair (1,438 hold buffers)
     - 0.013 ns
     - 0
     - 0.057 ns
     - 0.050 ns

Most hold buffers went to the bucket macros' DIN, BM and ADDR pins, whose hold requirement at the slow corner
is about 1.2 ns. The shift-mode hold pass with the scan enable free found no further violation. These figures are
on placement estimates.

The SDC's scan port loop would be faster if it asked for each clock's arrival once, before the loop. That file is
not part of the layout flow and is left as it is.
