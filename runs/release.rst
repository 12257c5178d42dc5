Release runs of the ECO'd design
================================

``signoff run --release`` was run on both levels of the ECO'd design in the
clean clone of commit ac9d7cf, right after its ``make signoff``. In a
release nothing may be open, so the pending row of the partition's mutant
draw counts as a failure.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF FAIL bukoba_rx_eco (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every other check passed at both levels, the record check among them, so the
figures of runs/signoff.csv hold. The release runs leave the kit's extra DRC
rules out at this size and do not check density, as their notes say.

Release 1.0 is therefore not signed off. The one item that stops it is the
partition's mutant draw (signoff/pending): four of its five survivors change
no output (three proved with the SRAMs modelled, one undecided) and the
fifth changes only a result that the specification leaves undefined, while
the bar allows four survivors. The hand-off views of ``make handoff`` are
built from these databases all the same.
