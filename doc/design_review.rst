Design review
=============

The plan was reviewed against the requirements before design work, from ordinary
operation, limits and mode changes, and budgets (DR-1 to DR-14). A second reading of
the plan added six cases (R-1 to R-6). Each finding below was fixed in the plan or the specification, and
each has a bench run or flow run that shows the fix. Run names are the ``+test=``
names of the partition bench (``subcarrier_cpe_tb``) and the top bench
(``bagual_cpe_tb``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Both NCOs switched to a new word at their own block boundary. The output is
       about 60 advances behind the lanes, so the output switched one block early and
       left a lasting phase error (11 to 22 degrees for a one-bin step).
     - serious
     - The input NCO marks the advance where it switches, the mark travels beside the
       delay line, and the output NCO switches on the mark.
     - partition ``loads``, bit-exact against the model at offsets 0, 1, 16 and 31
       from a block boundary
   * - DR-2
     - The ramp advanced on bubbles, which moved it against the symbols (32 degrees a
       bubble at 100 MHz).
     - serious
     - The ramp advances only on advances that carry a word, at both ends.
     - partition ``stalls``, ``sparse`` and ``load_stall``
   * - DR-3
     - The ping-pong capture filled the next round under the old word, so each update
       repeated the last one and the word oscillated.
     - serious
     - A round starts only when every partition reports the current word through
       ``rp_epoch``, records that word, and adds the residual to it.
     - top ``acquire``
   * - DR-4
     - One capture word for all four subcarriers put a stalled subcarrier one index
       behind the others for the rest of the round.
     - serious
     - Each subcarrier owns a quarter of the buffer, four samples a word, written
       round-robin through its own holding register.
     - top ``capture_stall``
   * - DR-5
     - A one-cycle ``freq_load`` was missed by a stalled partition.
     - serious
     - Load, word and restart are caught in ungated registers.
     - partition ``load_stall``
   * - DR-6
     - The quadrant found together with a k step no longer fits once F has moved by
       k quarter turns a symbol.
     - serious
     - The m and k steps are applied first, and q is searched alone afterwards on all
       eight polarizations.
     - top ``acquire``
   * - DR-7
     - A reset of one clock domain alone broke the configuration toggle, and
       ``in_ready`` could rise before any shadow was loaded.
     - serious
     - After a core reset the core requests a full reload and keeps ``in_ready`` low
       until it is done. Toggle changes during a ring reset are ignored and the copy
       realigned afterwards.
     - top ``resets``
   * - DR-8
     - With the stall gate closed during reset, stale valid bits survived, and
       ``in_ready`` showed 1 in the first cycle of reset.
     - serious
     - Every clock gate is forced on during reset, and ``in_ready`` and ``out_valid``
       are gated by the reset in the same cycle.
     - partition ``reset``, and every run checks the ports in reset cycles
   * - DR-9
     - The memory test ran with macro clocks gated off, so good macros failed.
     - serious
     - Every clock gate in front of a macro is forced on while the test runs.
     - top ``bist`` (once with every ``out_ready`` low), partition ``bist``. The memory
       test on the final netlists is not run yet
   * - DR-10
     - Parabolic interpolation on power read a 0.4 bin offset as 0.12 bin.
     - minor
     - The interpolation estimator is chosen in the model for a bias under 0.05 bin.
     - model test of the estimator over fractional offsets
   * - DR-11
     - A full-scale tone wrapped the 32-bit spectrum accumulator.
     - minor
     - Powers are scaled so that four full-scale spectra fit, and the sum saturates.
     - top ``full_scale`` (saturation seen at the ports), model test of the estimator
       (the wrap itself)
   * - DR-12
     - The delay-line word has no spare bit for the valid bit or the switch mark.
     - minor
     - A side shift register of the delay's length carries both.
     - partition ``loads``, ``load_stall``, ``stalls`` and ``sparse``
   * - DR-13
     - The latency limit of 96 failed under backpressure when counted in cycles.
     - minor
     - Latency is counted in advances.
     - every partition run that carries traffic prints ``FIGURE latency_cycles``
   * - DR-14
     - The floorplan widths added to 249 um, not 248, and 42 um is not a whole
       number of rows.
     - minor
     - Sizes are stated in whole rows and sites.
     - ``scripts/check_floorplan.tcl`` in CI
   * - R-1
     - A receiver that waits for ``out_valid`` before raising ``out_ready`` hung the
       link, because a registered ``out_ready`` stalled an empty pipeline.
     - serious
     - The pipeline stalls only after a cycle with ``out_valid`` high and
       ``out_ready`` low.
     - partition ``waiting_receiver``
   * - R-2
     - A late FFT result overwrote the matcher's 2^20 step, leaving every subcarrier
       281.25 MHz off.
     - serious
     - The frequency controller is the only writer of F. Round results are applied
       only while estimating and only if F is still the recorded word.
     - top ``late_round``
   * - R-3
     - A stalled partition repeated its frozen raised-power sample into the capture.
     - serious
     - ``rp_valid`` comes from an ungated register, one cycle for each advance that
       carries a word.
     - every partition run with stalls, top ``capture_stall``
   * - R-4
     - Two loads while one partition was stalled left its ``rp_epoch`` out of step,
       which stopped every later round.
     - serious
     - One load in flight: the top waits for every ``freq_busy`` to fall, and a
       partition ignores a load while busy.
     - partition ``load_stall`` and ``loads``, top ``late_round``
   * - R-5
     - An empty block gave atan2(0, 0) and could leave a lasting quarter-turn slip.
     - serious
     - A block with fewer words than ``cfg_min_valid`` (and any empty block) keeps the
       previous phase and the unwrap history.
     - partition ``sparse`` and ``directed``
   * - R-6
     - A memory test during traffic sent March data out as valid symbols and
       corrupted F.
     - serious
     - The memory test holds every datapath in reset with ``in_ready`` and
       ``out_valid`` low, discards symbols in flight, and restarts as after reset.
     - partition ``bist``, top ``bist``
