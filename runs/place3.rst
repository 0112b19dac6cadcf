place3: hub with registered unit operands
=========================================

The hub RTL of commit 53ee6ce went through the flow of commit bdaf6c2
(with the supply connection of placement). Each soft-map unit now takes
its operands from its own registers, loaded a cycle early, and the first
stage leaves its product in carry-save form.

.. list-table::
   :header-rows: 1

   * - Figure
     - place2
     - place3
   * - Synthesized cells
     - 72,229
     - 67,703
   * - Die (um)
     - 126.6 x 244.1
     - 124.6 x 244.1
   * - WNS / TNS after ``repair_design`` (ps)
     - -741.1 / -435,824
     - -357.7 / -204,011
   * - WNS / TNS placed (ps)
     - -477.0 / -304,505
     - -145.3 / -24,112
   * - Hold, ideal clock (ps)
     - -7.0
     - -0.1
   * - Utilization, macros included
     - 51%
     - 49%

The step-decode fanout is gone from the worst paths. The worst path now
runs from the second soft-map stage to the output register, that is the
third stage with damping, which also drives the output register on both
pin edges::

   Startpoint: stage_second[2]$_DFF_P_
   Endpoint: estimate_out[230]$_DFFE_PP_
                               -145.3   slack (VIOLATED)

The next change is to move the damping of the means into the second
stage, so that only the damping of the variance follows the square of the
mean.

.. image:: place3_sic_hub.png

Not checked: global routing, clock tree and everything after placement.
