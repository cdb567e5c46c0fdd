Shift-mode constraint check and the clock gates
===============================================

The ci-flow constraint check reads each mode's SDC on the global placement and requires a clean check_setup. In shift mode it failed at once::

    FAIL constrained lse_slice.shift.sdc: Warning: There are 16612 unconstrained endpoints.;   ahb_hrdata[0];   ahb_hrdata[10]; ...

The shift SDC holds scan_en at 1 by case analysis, and scan_en is also the test enable of every ICG. OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every register behind a clock gate, and every port that such a register drives, read as unclocked. The SDC itself is right, and sign-off times these registers.

The check now reads the shift SDC with that one case analysis removed and scan_en given a 20% input budget, which is how the flow times shift. Every other line of the SDC is read as written, and the check fails if the case analysis it removes is missing. Names that match nothing are still caught, since the SDC's objects are the same.

=================================== ========== =========
Shift-mode check                    Before     After
=================================== ========== =========
unconstrained endpoints             16,612     0
names in the SDC that match nothing 0          0
=================================== ========== =========

Not covered here: shift timing with scan_en at 1 through the clock gates, which only the sign-off run judges.
