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
   * - WNS / TNS during ``repair_timing`` (ps)
     - 
     - -179.7 / -24,963 (iteration 5,600)

The step-decode fanout is gone from the worst paths. The worst endpoints
are now the output register's damped estimates (``estimate_out[380]`` and
``estimate_out[387]``), that is the third soft-map stage with damping,
which also drives the output register on both pin edges. The next change
is to move the damping of the means into the second stage, so that only
the damping of the variance is left after the square of the mean.

The run was still in ``repair_timing`` at the end of the session, so it
has no final placed figure and no layout picture, and detailed placement
did not run. The figures above are the tool's own progress lines from
``build/hubrun3/make.log``::

   0* | ... | -357.695 | -54342.8 | -204010.7 | 1733 | estimate_out\[387\]$_DFFE_PP_/D
   5600* | ... | -179.730 | -7208.5 | -24962.9 | 1733 | estimate_out\[380\]$_DFFE_PP_/D
