Runs
====

Each run is named by the stage it reached. Figures are at SS with estimated
parasitics after placement, from the flow's reports (reports/3_*.rpt) and
synth_stat.txt. WNS and TNS are for core_clk, the only clock that fails; rx_clk
and apb_clk meet. The SRAM paths rest on a typical-only Liberty view with a 10%
derate, so every slack here is an estimate.

==========  ===========  ========  ==========  ========  ==========  =====  ============  ================
Run         Stage        WNS (ps)  TNS (ps)    Hold      Overflow    DRC    Area (um2)    Record
==========  ===========  ========  ==========  ========  ==========  =====  ============  ================
synth-16    synthesis    --        --          --        --          --     23,343        size.rst
place-1     detailed     -100      -6,789      not run   not run     --     24,360        place-1.rst
            placement
==========  ===========  ========  ==========  ========  ==========  =====  ============  ================

Area is cell and macro area, the macros being 14,603 um2. Hold, global-route
overflow and DRC come with the clock tree and routing, which have not been run.
