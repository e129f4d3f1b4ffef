Runs
====

One row per run that reached a stage and was read. WNS and TNS are setup slack
of the ``func`` mode at the slow corner, hold the worst hold slack at the fast
corner, overflow the global-route overflow and DRC the router's violation
count. Area is the standard-cell area.

.. table::

   ==================  ==============  ========  ========  =========  ========  =====  ==========  ============================
   Run                 Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)  Record
   ==================  ==============  ========  ========  =========  ========  =====  ==========  ============================
   synth-ts2-first     synthesis       --        --        --         --        --     0.921       synthesis-trial-scales.rst
   synth-ts1           synthesis       --        --        --         --        --     0.780       synthesis-trial-scales.rst
   place-ts2           placement       +0.804    0         not run    --        --     0.825       placement-first.rst
   ==================  ==============  ========  ========  =========  ========  =====  ==========  ============================
