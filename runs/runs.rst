Runs
====

Every run that decided something has a row here and a short record beside this file. Slack is at ss_100C_1v60 with 5% derates for setup and at ff_n40C_1v95 for hold. Before the clock tree, hold is not judged. Area is the standard-cell area of the level, without fill.

========================  =========  ===============  =========  ======  ========  =========  =====  ==========  ===========================
Run                       Level      Stage reached    WNS (ns)   TNS     Hold      Overflow   DRC    Area (um2)  Record
========================  =========  ===============  =========  ======  ========  =========  =====  ==========  ===========================
stock mapping             engine     placement        -14.63     <0      \-        \-         \-     \-          ``engine_mapping.rst``
``-noabc`` mapping        engine     placement        +4.73      0       \-        \-         \-     \-          ``engine_mapping.rst``
chosen mapping            engine     placement        +2.43      0       \-        \-         \-     126,738     ``engine_mapping.rst``
back end, first           engine     clock tree       +1.060     0       +0.099    \-         \-     137,890     ``engine_back_end.rst``
back end, second          engine     final            +1.292     0       +0.108    0          0      139,996     ``engine_back_end.rst``
back end, third           engine     sign-off         +1.437     0       +0.098    0          0      140,169     ``engine_back_end.rst``
placement                 separator  placement        +1.68      0       \-        10 (GR)    \-     \-          ``separator_place.rst``
scan, regions at origin
scan, regions kept
tree against views
tree for the top alone
rows cut at SRAM edges
cells off engine sides
first full pass
========================  =========  ===============  =========  ======  ========  =========  =====  ==========  ===========================

The model's own evaluation runs are in ``model_sync_search.rst``.
