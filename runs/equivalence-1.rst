Equivalence of the placed netlists
==================================

``equivalence-<level>`` proves the placed netlist of a level, written from
``3_place.odb`` after the setup repair, equal to its RTL. Synthesis keeps its
stage folder as the checker's hints. The scan flops are held in capture with
``scan_en`` at 0, ``scan_out`` is taken off both sides, the tap and end-cap
cells are dropped, and the SRAMs (and at the top the four partitions) are
compared at their pins. Registers are free, not paired by name, and the pulse
rule is off, so glitches on clocks and resets and the crossings are not
judged.

Partition
---------

The first run passed in 6 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
    the golden powers up in whatever state serves; control_rule: off ...;
    boxes, compared at their pins alone: 2; instances dropped: 0 in the golden, 1803 in the candidate

To see that the check can fail, one ``AND2x2_ASAP7_75t_R`` of the placed
netlist was changed into an ``OR2x2_ASAP7_75t_R`` in a copy, and the same job
ended with exit 1 and a difference at ``event_die[0]``.

Top
---

The first top run ended undecided after 12 minutes (742 s, no answer), which
the target counts as a failure. The checker had read none of the synthesis
stage files, because they instantiate ``cts_channel`` without defining it.
The log excerpt is in ``tools/logs/``.

Two things were wrong. The stage files name ``cts_channel`` without defining
it, so the checker read none of the hints. The target now adds the black
boxes' ports to each copied stage file. The reference's findings also name an
x (``x Index in cts_group``), from a ring read in ``cts_reassembly`` that can
pass the end of its 96 entries::

    warning rtl/cts_reassembly.sv:270: this read of g_ring[4].ring_slots can pass the end of [0:95]:
      simulation gives x there, the netlist any value, another synthesis another one

With ``golden_x: free`` the netlist would have to match every value of that x,
which it cannot. The top's job now has ``golden_x: dont_care``, as the
reference's documentation asks where the findings name an x. Two trials
that started from the resets, still with ``golden_x: free``, also ended with
exit 2, and two more (``test_mode`` held at 0, crossings taken as best effort)
were stopped after six minutes without an answer once the cause was found.
None of those settings is in the job. With both fixes the top passed in
7 s::

    Verdict: EQUIVALENT (exit 0): ... golden_x: dont_care (an x in the golden may be any value);
    control_rule: off ...; boxes, compared at their pins alone: 13;
    instances dropped: 0 in the golden, 14172 in the candidate

=================== ============== ==================== ==================
level               first run      final                time
=================== ============== ==================== ==================
cts_channel         pass           pass                 6 s
cts_group           exit 2, 742 s  pass                 7 s
=================== ============== ==================== ==================

Not checked
-----------

The 14,172 instances dropped at the top are the 13,885 tap and end-cap cells
and 287 others that were not looked into. The scan chains are not stitched
yet, so the netlists and the checks have no scan path. Only the slow-corner
libraries were given, which carry the same functions as the others. The ring
read past its end is a question for the RTL, which this work does not change.
