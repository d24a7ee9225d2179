==========================================================================================
033: Bench with the APB wait check around an APB reset: nine runs at every lane count pass
==========================================================================================

:Runs: ``make test-bench CI_JOBS=6``, ``make test-lanes CI_JOBS=6``, ``make
       signoff-function-surat_msm CI_JOBS=6`` and ``make signoff-function-msm_tile CI_JOBS=6``
       (processors 8 to 14), on the working tree of commit 5928988 with ``tb/tb_surat_msm.sv``
       copied from the locked bench, which commit 121ac0f then committed unchanged; logs
       ``/var/cache/surat-msm/i20-*.log`` (not committed). The same bench once more in a scratch
       clone with a planted fault in ``rtl/top/msm_regs_apb.sv`` (not committed)
:Commit: 121ac0f (the bench; the RTL: 5928988)
:Date: 2026-12-24, 15:50 to 16:10 UTC

What was run
============

The bench after its APB wait check was narrowed to the Surat-MSM interface specification,
sections Resets and Access timing: a local access whose access phase starts within 80 ns of the
rise of ``apb_presetn`` may take one wait cycle after a one-edge APB reset and none after a reset
of two or more edges; an access that needs the core keeps the bound of 40 wait cycles; run
``apb_reset`` fails if the first access after its three-edge APB reset waits at all. Until this
commit the check had let every access in that window wait up to 40 cycles, local ones included,
and ``apb_reset`` only printed the wait count (since commit aa146da).

Tool lines
==========

``make test-bench`` (LANES 3)::

   PASS  apb_reset          2.55 s  cycles=39713
   PASS  handshake_reset    6.51 s  cycles=71883
   9 passed, 0 failed

and in ``build/bench/rtl/run.apb_reset.log``::

   INFO apb_reset: apb_reset: the first access after release took 0 wait cycles (at 2107.700 ns)

``make test-lanes``: ``9 passed, 0 failed`` at each of LANES 4, 5 and 6, then ``3 passed, 0
failed`` (138 s).

Sign-off's function checks::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        13 of 13 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 385 s
   SIGNOFF PARTIAL surat_msm (not signed off): 4 passed; not run: lock, gatesim, ...

   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  bench        12 of 12 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 124 s
   SIGNOFF PARTIAL msm_tile (not signed off): 4 passed; not run: lock, gatesim, ...

The surviving mutants named in the notes (``surat_msm``: 24 and 109; ``msm_tile``: 7 and 108)
are the four that the README lists as judged equivalent by reading the RTL.

With ``pready_d = rst_apb_n & (~xfer | fin_x)`` planted in ``msm_regs_apb.sv`` (a local access
then waits two cycles after an APB reset), every run fails, for example::

   FAIL  apb_reset          4.48 s  cycles=39546
         BENCH FAIL apb_reset: APB  read of 010 took 2 wait cycles; it must complete in its first access cycle                   (at 87.700 ns, clk cycle 93)
   0 passed, 9 failed

Diagnosis
=========

All nine runs start with the bench's first reset, which now records three edges of
``apb_presetn`` low, so the planted fault shows at the first STATUS read of every run, not only
in ``apb_reset`` and ``handshake_reset``.

Fix
===

None needed: the RTL of 5928988 passes the narrowed check at every accepted lane count.

Figures
=======

Bench figures unchanged from the README's (``bench_interp_latency=42``, ``bench_cycles=6846``,
``bench_random_stall_pct=25.3`` at LANES 3).
