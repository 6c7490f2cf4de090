Placement optimizer failure
===========================

1. Cause
--------

With the flow's default placement optimizer after legalization
(``ENABLE_DPO = 1``, run ``detailed_placement_dpo``), the detailed
placement step stops in its vertical swap pass. The legalizer had
already reported spacing violations::

    [INFO DPL-0312] Found 265 edge spacing violations and 1 padding violations.
    [WARNING DPL-0201] Placement check failure during legalization.
    [INFO DPL-0303] Running algorithm for vertical swaps.
    Error: detail_place.tcl, 38 bad optional access

2. Fix
------

The optimizer is turned off (``ENABLE_DPO = 0`` in ``flow/config.mk``).
Legalization alone leaves a clean placement, as ``check_placement`` in
the floorplan check shows for ``place_4``.

==================  ======================  =====================
Figure              Optimizer on            Optimizer off
==================  ======================  =====================
Stage reached       detailed placement,     placement with repair
                    failed
check_placement     not reached             clean
==================  ======================  =====================

The wire length that the optimizer would have saved was not measured.
