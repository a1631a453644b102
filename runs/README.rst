Runs
====

One row a run that decided something. Slack is setup at SS with 5% OCV and 20 ps of uncertainty on ``clk`` (666.6 ps). Placement rows use ideal clocks and wires estimated from placement. Hold, overflow and DRC are not measured before the clock tree and routing. Area is standard-cell area after placement, without the 20 macros (14,400 um2).

=========================================  ===============  =====  ========  ========  ====  ========  ===  ==========  =======================
Run                                        Commit           Stage  WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area (um2)  Record
=========================================  ===============  =====  ========  ========  ====  ========  ===  ==========  =======================
first full netlist, plan outline           uncommitted RTL  place  -3973.5   -828,716  n/a   n/a       n/a  19,183      `place_first_full.rst`_
core 264.6 x 211.68 um, reset bound fixed  uncommitted RTL  place  -58.9     -48,494   n/a   n/a       n/a  19,705      `place_first_full.rst`_
final memory system, SLVT allowed          afdcb78          place  +7.5      0         n/a   n/a       n/a  19,982      `place_first_full.rst`_
SLVT barred from repair                    9658355          place  -68.3     -50,465   n/a   n/a       n/a  20,043      `place_first_full.rst`_
pin regions follow the core width          3bca868          place  -50.5     -37,140   n/a   n/a       n/a  20,234      `place_first_full.rst`_
orientation over three stages              f2f562c          place  -8.2      -190      n/a   n/a       n/a  21,129      `clone_record.rst`_
clones folded back (experiment)            f2f562c          place  -60.9     -43,660   n/a   n/a       n/a  20,708      `clone_record.rst`_
=========================================  ===============  =====  ========  ========  ====  ========  ===  ==========  =======================

.. _place_first_full.rst: place_first_full.rst
.. _clone_record.rst: clone_record.rst
