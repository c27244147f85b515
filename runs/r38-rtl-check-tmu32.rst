r38: the rtl check's report on tmu32, traced
=============================================

Runs r36 and r37 gave the same five points from the sign-off ``rtl`` check on
tmu32's final layout (DEF sha256 beginning ``33fea2d3e4f0``), while the check
proves every point of release 1.3's layout of the same RTL at 39 entries:

.. code-block:: text

   differs outputs payload_out_last
   differs registers u_payload_out.buffer_last[0]
   differs registers u_payload_out.buffer_last[1]
   differs registers u_payload_out.buffer_last[2]
   differs registers u_payload_out.buffer_last[3]
   undecided registers u_result_queue.store_q[0][136]   (and [1] to [9], passed by the random runs)

No flow or sign-off run was made for this record. What was read: the
check's folder of run r37 (``points.txt``, its three RTL read scripts, the
ABC log, ``abc.aig``, ``abc.cases``), tmu32's and release 1.3's final
netlists and synthesis register records, and the RTL. The check's own read
scripts (``read_slang-written`` and ``read_slang-optimised``) were run again
by hand at 32 and 39 entries, with their output in a scratch folder, to see
how they name the array.

The check's outputs
-------------------

The check writes no counterexample: ``abc.cases`` holds only ``# DONE``.
Its ABC stage holds 14,500 points, and ``&fraig -x`` alone proves every one
of them, so the five points were judged different before that stage. The
RTL read by ``read_verilog`` stops at the package import, so the check
works from the two ``read_slang`` reads.

How the two designs name the array
----------------------------------

``u_payload_out`` keeps four returned beats in ``buffer_last
[BUFFER_DEPTH]``, an unpacked array of single bits. Element ``k`` is
written through the clock gate of ``gen_buffer[k]``, whose enable is
``return_valid & buffer_tail[k]``.

Both of the check's reads flatten the array into a 4-bit vector whose bit 0
is element 3. In its read, the register named ``u_payload_out.buffer_last[0]``
is clocked by ``gen_buffer[3]``'s gate and ``buffer_last[3]`` by
``gen_buffer[0]``'s, at 32 and at 39 entries alike. The 256-bit rows of
``buffer_data`` are flattened the same way (bits 0 to 255 are element 3),
and they pass.

Synthesis names element ``k`` ``buffer_last[k]`` (its register record:
``u_payload_out.buffer_last[0]`` kept, behind the clock gate
``u_payload_out.gen_buffer[0].u_gate.u_cell``). The final netlists draw
it the same way at both sizes:

.. list-table::
   :header-rows: 1

   * - Register or output
     - tmu32 (run r36 layout)
     - release 1.3
   * - ``buffer_last[k]``
     - SDFHx1_ASAP7_75t_R, scan mux in the cell, QN only; D = INVx1 of
       ``return_last``'s QN
     - SDFHx1_ASAP7_75t_R; D = three INVx1 in series from
       ``return_last``'s QN (two added by repair)
   * - clock of ``buffer_last[k]``
     - ICGx1_ASAP7_75t_L ``gen_buffer[k].u_gate.u_cell``, the gate of
       ``buffer_data[k]``; enable AND2 of ``return_valid`` and
       ``buffer_tail[k]``
     - ICGx2_ASAP7_75t_R, the same gate and enable
   * - ``return_last``
     - SDFHx1_ASAP7_75t_R on the free clock; D = INVx2 of ``read_last``'s QN
     - SDFHx1_ASAP7_75t_R; D = INVx1 of ``read_last``'s QN
   * - ``payload_out_last``
     - two OA22x2 over ``buffer_head[k]`` and ``buffer_last[k]`` (k = 0, 1
       and 2, 3), AO21x1 with ``payload_out_valid``, INVx1, output buffer
     - the same OA22x2 pairs, AOI21x1, two buffers

What the check misjudges
------------------------

The five points are exactly what a pairing by name gives. Paired so, the
check's ``buffer_last[0]`` (element 3, written when
``buffer_tail[3]`` is set) stands against the netlist's ``buffer_last[0]``
(element 0, written when ``buffer_tail[0]`` is set), and 1 against 2 alike.
Take ``return_valid`` = 1, ``buffer_tail`` = 0001, ``return_last`` = 1 and
every ``buffer_last`` at 0, a state that every payload read passes through.
The RTL and the netlist both write 1 into element 0. The check compares
element 3 of the RTL (still 0) with element 0 of the netlist (1) and
reports a difference. ``payload_out_last`` follows, since it selects
``buffer_last`` by ``buffer_head``, which is a packed vector and pairs
correctly. Under the pairing by element, RTL and netlist agree in that
state, and in every state: ``make DESIGN=tmu32 equivalence-final``
(register by register) is EQUIVALENT on the final netlist (run r37), and the
gate-level runs of the bench on tmu32's final netlist, which check
``payload_out_last`` on every beat, passed in run r37 in every run but
``match``, which stops before that phase for a bench fault (run r33).

Why the check pairs these registers correctly on release 1.3's layout,
whose names and drawing are the same, was not found from its outputs:
``abc.aig`` carries no names, and the check writes no pairing.

Run r40's outputs, read again
-----------------------------

The pairing above does not explain release 1.3 on its own. Release 1.3's
netlist names and draws ``buffer_last`` the same way, and the check proves
every point of it, against release 1.3's RTL and against release 1.2's
(run r40, and the ``equivalence-release-1.2`` run in the same build). The
check's folders of run r40 for tmu32 and release 1.3 were read again: the
RTL read scripts, ``points.txt``, ``abc.aig``, ``abc.log.cmd``,
``abc.cases``, ``report.json`` and the final netlists. No run was made.

Two differences between the products show in those outputs.

- At 32 entries the top bit of the result index (bit 136 of each result
  queue entry) is constant 0. Synthesis ties the D input of the ten
  clock-gated, unreset flops ``u_result_queue.store_q[0..9][136]`` to a
  TIELO cell, and the check leaves them undecided. At 39 entries the bit is
  live logic and is proved.
- The check's ABC stage gets every point open on tmu32 and almost none on
  release 1.3:

.. list-table::
   :header-rows: 1

   * - ABC stage input (r40)
     - tmu32
     - release 1.3, both grades
   * - outputs, of them not constant 0
     - 14,500, 14,500
     - 15,957, 1
   * - conflict limit
     - 100
     - 3,000
   * - counterexamples in ``abc.cases``
     - none
     - none

ABC proves every point it is given on both products, so the five
differences on tmu32 were judged in another stage: the proof that comes
before ABC, or the random runs that the check's documentation gives for
undecided points (64 runs of 20,000 cycles from matching start states).
The check writes no log of its stages, no note of random runs and no
pairing of registers, so its outputs do not show which stage reported
the differences or what that stage pairs by. What they show is consistent
with one account: on release 1.3 every point is proved before any random
run, and on tmu32 the ten undecided flops send the check to a stage whose
start states pair ``buffer_last`` by name, as its reads flatten it, so
that the array's unreset elements start from different values in RTL and
netlist. ``buffer_last`` has no reset, and ``payload_out_last`` reads it
from the first beat.

Outcome
-------

The netlist and the flow are not at fault, so nothing in them changes. The
two rows ``tmu32:rtl:outputs`` and ``tmu32:rtl:registers`` stay open with
reasons that start with ``tool:`` and say what the check misjudges, and
``make DESIGN=tmu32 equivalence-final`` stands in.
