Directed case of three readers on release 1.0 and release 1.1
=============================================================

``tests/cases/tb_three_readers.sv`` stores 31 packets for branches 2, 5 and 7 among 264 filler packets, so
that their flits meet in one bank, and then releases their credits on a schedule of 38 pulses from cycle
448 (``tests/cases/three_readers.txt``). It is the case that the proof search on release 1.0's arbiter found
(branch 5 passed over by 40 grants in 45 cycles), driven from the ports. Both runs below were made at
commit 2a230db with ``make bench-case-fails`` (release 1.0's RTL) and ``make bench-case`` (the patched
copy), with the patched bench's reference model.

Release 1.0::

    BENCH FAIL at 465.325 ns, cycle 495: branch 5: 29 idle cycles and still no flit 4 of packet 0 with
      nothing written, above 28 whatever the other branches read
    Contention: 33 flits judged with any readers and nothing written, longest gap 32 idle cycles
    release 1.0 fails the case, as it must

Release 1.1::

    CASE schedule of 38 credit pulses from cycle 448
    Contention: 34 flits judged with any readers and nothing written, longest gap 2 idle cycles
    BENCH PASS

Branch 5's fifth flit waited 32 idle cycles on release 1.0, against at most 28 that the interface now
promises, and 2 on release 1.1. CI runs both targets (``make ci-eco``).
