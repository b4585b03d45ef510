First testbench runs on the full RTL
====================================

All twelve runs of the testbench were run on the full RTL, first in a plain
Verilator build and then through ``signoff run --only lock,design,bench`` on
``cts_group`` (commit after ``93c9ee8``, uncommitted bench).

Two runs failed, and in both the reference model, not the design, was wrong.

``test=stall`` (seed 1 and 5) reported a page segment granted before a line
with an earlier deadline that had been "eligible" for 80 to 170 cycles.
Probing the die tracker showed that the line had not reached the partition
yet. With decoder credits held back the request table was full, the line sat
in the ingress skid buffer waiting for an entry, and dispatch is in link
order. The model took a request as a candidate from the moment the link took
it. It now holds a request taken while every table entry may be in use (and
every request behind it) out of the order check until an entry frees.

``test=reset_dec`` (seed 1, only with sign-off's cell models, which start the
dividers in another phase) reported a complete page unit of channel 1 passed
over for 100 cycles. The reassembly's page ring of channel 1 was headed by a
unit resent after ``rst_dec_n`` whose deadline lay 64,000 ticks ahead, and
the later unit was behind it in the ring, as the interface specifies (units of
one kind of one channel leave in grant order). The model stopped exempting a
ring from the order check 64 cycles after the reset. It now exempts the ring
until every expected repeat of it has arrived.

============ ======================== =========================
run          before                   after
============ ======================== =========================
stall        FAIL (seeds 1, 5)        PASS (seeds 1, 2, 5, 6, 9)
reset_dec    FAIL under sign-off      PASS
other ten    PASS                     PASS
============ ======================== =========================

Both changes make the order checks looser around a full table and after
``rst_dec_n``. They are listed as known gaps in ``doc/verification.rst``.
