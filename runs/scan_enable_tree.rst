Scan enable without a buffer tree
=================================

The first global route of run F spent its time in overflow iterations, and its log showed why::

    [WARNING GRT-0281] Net scan_en_buffered545 has a large fanout of 17631 terminals.

The SDC holds scan_en at 0 in functional mode, and repair_design leaves a net under case analysis alone, so the port buffer drove every scan flop and clock gate of the block. The run was stopped before detailed routing.

The placement step now lifts the case analysis for its electrical repair and sets it again afterwards, so scan_en gets a buffer tree like any other net. Run H's global route then finished without overflow in under a minute:

=============================== ================= =================
Figure                          Run F             Run H
=============================== ================= =================
buffers in the scan_en tree     1 (port buffer)   241
largest fanout on scan_en       17,631            114
global route overflow           not finished      0
global route wire length                          1,113,121 um
=============================== ================= =================

The same holds for any other net that an SDC keeps constant. In this block scan_en is the only one.
