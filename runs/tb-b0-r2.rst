tb-b0-r2: the B0 runs of the bench at b078ff5
=============================================

We ran the bench's B0 runs on b078ff5, with a clean working tree::

    make b0-rtl
    make tb-b0 TB_B0_BUILD=build/tb-b0-h2 TB_JOBS=2

Both patches of ``eco/`` applied to ``rtl/`` without offset or fuzz. All
seven B0 runs passed. The A0 runs of the same bench (``make tb
TB_BUILD=build/tb-h2 TB_JOBS=2``) passed all 13 on the unpatched RTL.

Since tb-b0-r1 the logic of the patches has not changed. They are the fixed
patches of aeda635, and the snoop patch has only gained the comment on
``release_held`` (c57d252). a85c06e changed the ECO scripts of ``flow/b0``,
which build those patches from spare cells on the A0 databases, and the bench
reads none of them. ``rtl/`` is that of bddf00a. The bench is that of
a0240be, whose changes since 8b6da5c are in ``held_window`` and in comments,
so the B0 runs themselves are the ones of tb-b0-r1. This run therefore
confirms the patched RTL on the present bench and commit. It says nothing of
the gates that a85c06e builds.

What the bench said
-------------------

``b0_snoop``::

    invalidations answered inbound at once: early in the slot 311, 2 and 1 cycles before
    the fill start 27 49, at it 233, after it 108
    fills cancelled 373 (53 of lines the die returned poisoned); later snoops answered miss
    before the fill ends 341 kept, 387 cancelled, in the window 333 kept, 310 cancelled
    under full snoop load: fills cancelled 103, held invalidations 0, snp_req_ready low 0 cycles
    BENCH PASS

``b0_reset``::

    core resets 8, invalidations taken in the first cycle after them and answered inbound 8,
    fills cancelled 191
    fills cancelled across the APB reset 142
    BENCH PASS

``b0_flag`` prints no summary of its own. It passed every flag and interrupt
check, through the per-slice set and clear sequence, the core reset in
mid-traffic and the APB reset. Every run checked the snoop port's ready rule
in each cycle, and every response that it timed came 11 cycles after its
snoop. The figures that tb-b0-r1 quoted for its fixed patches are unchanged,
and the workload run still gives 500 swaps and 1,000 snoops per kcycle.

Results
-------

Both benches were built on two threads, in 181 and 183 s of Verilator.
Times are in seconds.

======================  ====================  ====================
B0 run                  tb-b0-r1, fixed       tb-b0-r2
======================  ====================  ====================
``b0_snoop``            PASS 6.28             PASS 1.77
``b0_flag``             PASS 2.62             PASS 0.87
``b0_reset``            PASS 1.66             PASS 0.70
``workload``            PASS 2.52             PASS 0.86
``backpressure``        PASS 0.84             PASS 0.40
``core_reset``          PASS 0.85             PASS 0.35
``apb_reset``           PASS 1.62             PASS 0.70
======================  ====================  ====================

A0's own runs (``make tb``) on the unpatched RTL:

======================  ==========  ======================  ==========
run                     result      run                     result
======================  ==========  ======================  ==========
``workload``            PASS 1.18   ``apb``                 PASS 0.32
``latency``             PASS 1.57   ``core_reset``          PASS 0.35
``collision``           PASS 1.18   ``apb_reset``           PASS 0.70
``held``                PASS 2.28   ``review``              PASS 1.86
``held_window``         PASS 0.85   ``slice``               PASS 1.61
``ecc``                 PASS 1.30   ``full_table``          PASS 0.09
``backpressure``        PASS 0.42   \                       \
======================  ==========  ======================  ==========

``held_window`` reported ``held_window_misses 0``, and ``full_table`` 56 slot
waits with 51 of their beat 1 taken.

To check that the B0 runs still tell the two steppings apart, we also ran the
three B0 tests on the A0 binary of ``build/tb-h2`` by hand (``+test=b0_snoop``
and so on, at the default period). All three failed as they must.
``b0_snoop`` and ``b0_reset`` stopped after 25 errors, because A0 holds the
invalidation until the fill ends::

    BENCH FAIL cycle 156: snp_rsp state 3 meta 33cc after 47 cycles fits no match cycle:
    snoop tag 0 invalidate 000000028b (slice 0) taken in 109, invalidation of an inbound
    line early in its slot

``b0_flag`` stopped after 28 errors, because A0 has no sticky flag::

    BENCH FAIL IRQ_STATUS 00000000 after slice 0's count was cleared, expected 00000001

Not run
-------

- The ECO scripts of ``flow/b0`` (``make slice-b0``, ``top-b0``,
  ``b0-reach``). The bench simulates the patched RTL, so the rewiring of
  a85c06e has no bench, database, timing, reach or equivalence result here.
  No gate-level simulation of a B0 netlist was run either.
- The synthesis of the patched RTL (``make b0-synth-slice``,
  ``b0-synth-top``) and sign-off.
- The flag case that tb-b0-r1 left open is still uncovered. A count bit that
  its synchronizer resolves one ``pclk`` cycle ahead of the core reset marker
  still sets the flag of a slice cleared at a non-zero count, and no run
  makes the two synchronizers resolve apart.
