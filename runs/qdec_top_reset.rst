Top: cor_tlast after reset
==========================

The four-state reset check on the first full pass's netlists
(``make check-reset``) found ``cor_tlast`` unknown for every cycle after
reset until the first correction transfer::

  MISS qdec_top_reset_unknown

The readout's output register behind ``cor_tlast`` had no reset, unlike
``out_valid`` beside it. ``cor_tvalid`` qualified it, so no transfer was
wrong, but the port is a control output and the interface gives no unknown
value for it.

First fix
---------

The register took the readout's synchronous reset. The interface now says
that ``cor_tlast`` is low from the second ``clk`` edge of a core reset (the
reset reaches the readout through one register) until the first correction
word is offered. The testbench judges that in every run that resets the
core: it fails when ``cor_tlast`` is not 0 from the third edge in reset on,
and after the release until ``cor_tvalid`` is first seen high.

With the new check, the bench failed the first fix too. About three cycles
after ``rst_n`` rose, ``cor_tlast`` went back to 1 in the two-state runs and
to x in a four-state run, while ``cor_tvalid`` stayed low::

  BENCH FAIL at 7262.515 ns: cor_tlast 1 after the core reset, before the first correction word

The register loads whenever it is free, so that ``cor_tready`` reaches its
enables through one gate, and on an idle cycle it copied the tlast bit at
the head of the empty close buffer, whose storage has no reset.

Second fix
----------

``cor_tlast`` now loads only with a word (``out_load && !word_empty``). The
data fields still load on every free cycle, since ``cor_tvalid`` qualifies
them.

.. list-table::
   :header-rows: 1

   * - readout
     - bench runs (two-state)
     - four-state runs resets and reset_sweep
   * - no reset on the register
     - 11 of 15 items pass (cases, first_window, registers, resets fail)
     - fail, cor_tlast x during the core reset
   * - reset, loads on every free cycle
     - 11 of 15 items pass (the same four fail)
     - fail, cor_tlast x after the core reset
   * - reset, loads only with a word
     - 15 of 15 items pass
     - pass

The bench results are from ``signoff run ... --only bench`` on each RTL. The
final netlists' four-state check is in runs/qdec_top_signoff.rst.
