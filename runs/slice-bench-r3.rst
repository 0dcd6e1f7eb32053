slice-bench-r3: the pipeline model brought to the slice, and the router's reserve
=================================================================================

The pipeline model (DR-25)
--------------------------

The slice pipeline model still had the schedule of the first RTL. A colliding
swap took a slot and waited there, table reads yielded one cycle to the
pending write, there were no invalidated bits and no closed victims in the
window, and a held answer waited on its swap's checker ID. Its order check
let a snoop be matched up to two cycles after its own match cycle, which is
the loss that DR-12 is about.

The model now follows the slice as built:

- a swap waits in the intake header on a collision, a full slot table or an
  unwritten oldest record, and both its beats wait with it
- table reads have the port, the newest record stays in flops and answers
  reads of its row, and a record is written in a cycle without a read
- each slot has two table rows, chosen by its generation bit
- header, slots and window entries carry the invalidated bits of both lines,
  and the window holds the closed swap's victim as well as its hit line
- a held answer waits on its swap's table row, or on the intake mark until
  the swap takes a slot, and a last fill beat must find every answer that
  waits on its row

The checker keeps its own copy of the interface's rule (newest holder,
invalidated bits, window of four) and compares every answer, the ID of the
record that it reads, and every hold decision. Every snoop must be matched
in the cycle after it reaches the slice.

``make model-swe_pipeline MODEL_THREADS=3``::

    model swe_pipeline: 919216 states, 8638586 rules fired in 243s.

With a record buffer of two the model had 882,004 states and ran in 181 s.
We kept a buffer of one, half the model's two slots as 8 is half of 16 in
the slice, because then reads of the other slot's row go to the macro and
the intake stall is reached in a few cycles. The time stays within the
300 s limit of ``make model``, so no size was cut. The run before this
change had 199,210 states in 156 s on one thread.

Copies of the model with one fault each, one thread:

=====================================================  ==========================================================  ========
copy                                                   first failure                                               states
=====================================================  ==========================================================  ========
no match while an answer is held (the slice before     snoop not matched in its own match cycle                    570
DR-12)
invalidated bits never set                             snoop answer differs from the rule for its match cycle      570
reads never served by the record buffer                read of an undefined table row                              2,331
=====================================================  ==========================================================  ========

The first copy is the old blocking slice. Its trace takes a swap and an
invalidation of its hit line together, so the invalidation is held on the
intake header, and a probe follows in the next cycle.

Two more copies, one without the intake stall on an unwritten record and one
that never moves an intake mark in the response queue to the new row, had
not failed after 450,000 states when the 300 s limit stopped them, because
their faults need deeper traces.
