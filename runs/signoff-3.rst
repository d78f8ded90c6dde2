U1: clean-checkout sign-off of every release
============================================

Run U1 is the run behind every release of ``dbf``, ``dbf512`` and
``dbf512-90``. The steps and whole runs of ``dbf`` 1.5 and of release 1.1 of
``dbf512`` and ``dbf512-90`` (runs T8 and T9, ``release-1.5.rst``) had run in
one working build over several commits, and the older releases had only been
rebuilt to their checksums after the metal ECO stage, the ECO make files and
the shortage cases changed. The requirements sign a design off on one ``make
signoff`` from a clean checkout (section Verification and sign-off).

What ran
--------

A clean clone of commit 1105f32, with an empty home folder and with the
locked limits in place, so that each whole run's lock check compared them::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It ran from 08:24 to 13:32 UTC on 2026-12-25 (18,538 s,
309 minutes) on this machine, with the continuous integration run
of commit 6a13b36 beside it for 14 of those minutes. The commits after
2d0084e, from which the three newest releases are built, up to
1105f32 change only documents and run records: ``git diff --stat 2d0084e
1105f32`` lists ``README.md``, ``runs/runs.rst``, ``runs/release-1.5.rst``
and three pictures.

The make built the layouts of the three blocks side by side, each with every
release's ECO, in 8 minutes. It then ran each block's steps
one at a time, block after block: sign-off's whole run with the release bars
on each release, and every own check, negative case and hand-off step.

A first start of the same command in a folder without the locked limits was
stopped after 17 minutes, when its first whole run reported the lock check
as not applicable. U1 is the second start.

Results
-------

=================  =========================================  ======  ================================
Configuration      Sign-off verdict                           Passed  Final DEF checksum
=================  =========================================  ======  ================================
``dbf`` 1.0        ``SIGNOFF PASS dbf: 30 passed``            30      6c2e9872140b2ded148eb64ca9df6caf
``dbf`` 1.1        ``SIGNOFF PASS dbf-1.1: 31 passed``        31      74102e71eb050cd314c6aa21f6b9f083
``dbf`` 1.3        ``SIGNOFF PASS dbf-1.3: 31 passed``        31      b02ab2021e775a592806fd094dfe0364
``dbf`` 1.4        ``SIGNOFF PASS dbf-1.4: 31 passed``        31      f2b3986293120325f434f5a4b57edbe3
``dbf`` 1.5        ``SIGNOFF PASS dbf-1.5: 31 passed``        31      f69e48fef4795885e142ed7f2187b0ae
``dbf512`` 1.0     ``SIGNOFF PASS dbf512: 30 passed``         30      c5d4b4044193df214a0ff58446cfde8b
``dbf512`` 1.1     ``SIGNOFF PASS dbf512-1.1: 31 passed``     31      cc97c82c45035a148e70c34347107961
``dbf512-90`` 1.0  ``SIGNOFF PASS dbf512-90: 31 passed``      31      b8d6b7918a68f8e34e2036d395162683
``dbf512-90`` 1.1  ``SIGNOFF PASS dbf512-90-1.1: 32 passed``  32      e96a3b0777c2993d85c0fcf353ab7ec1
=================  =========================================  ======  ================================

Each checksum equals the README's. The make closed with ``172 passed, 0
failed``: 93 for ``dbf`` (its layouts and 92 steps), 38 for ``dbf512`` (its
layouts and 37 steps), 41 for ``dbf512-90`` (its layouts and 40 steps). Every
whole run's lock check passed, and each closed with the checks it named as not
applicable:

- ``SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS dbf-1.1: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS dbf-1.3: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS dbf-1.4: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS dbf-1.5: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS dbf512: 30 passed; not applicable: frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS dbf512-1.1: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS dbf512-90: 31 passed; not applicable: frozen, rebuilt, levels``
- ``SIGNOFF PASS dbf512-90-1.1: 32 passed; not applicable: rebuilt, levels``

Sign-off's figures of U1, read from each run's ``report.json``:

=================  ==========  =========  ==========  =======  ===  ==========================  ====================  ========
Configuration      Setup (ns)  Hold (ns)  Power (mW)  IR (mV)  DRC  Mutants, all / control (%)  Lines / branches (%)  Record
=================  ==========  =========  ==========  =======  ===  ==========================  ====================  ========
``dbf`` 1.0        +0.180      +0.138     81.60       0.90     0    96.7 / 85                   99.8 / 99.1           18 of 18
``dbf`` 1.1        +0.180      +0.138     81.60       0.90     0    96.7 / 85                   99.8 / 99.1           18 of 18
``dbf`` 1.3        +0.180      +0.138     81.60       0.90     0    96.7 / 85                   99.8 / 99.1           18 of 18
``dbf`` 1.4        +0.168      +0.138     81.61       0.90     0    96.7 / 85                   99.8 / 99.1           18 of 18
``dbf`` 1.5        +0.168      +0.138     81.61       0.90     0    96.7 / 85                   99.8 / 99.1           18 of 18
``dbf512`` 1.0     +0.436      +0.136     102.46      0.89     0    96.7 / 90                   99.8 / 99.1           18 of 18
``dbf512`` 1.1     +0.436      +0.136     102.46      0.89     0    96.7 / 90                   99.8 / 99.1           18 of 18
``dbf512-90`` 1.0  +0.915      +0.135     110.53      0.93     0    96.7 / 90                   99.8 / 99.1           18 of 18
``dbf512-90`` 1.1  +0.915      +0.135     110.53      0.93     0    96.7 / 90                   99.8 / 99.1           18 of 18
=================  ==========  =========  ==========  =======  ===  ==========================  ====================  ========

Each figure equals the one that the README gives for the release (runs M1, M2,
T8 and T9 for ``dbf``, C4, R1, R2 and T8 for ``dbf512``, G5R1 and T8 for
``dbf512-90``), with one difference. The control mutants of ``dbf`` 1.1, 1.3
and 1.4 were caught at 85% (17 of 20), where M1 and M2 gave 90%: U1's draws
for these releases took ``dbf_state`` ``pending_track[1]`` stuck at 0, which
survives as in the draws of 1.0 and 1.5 (README, known weaknesses). Why the
draws of these releases changed was not traced. The bar is 70%.

Not checked
-----------

- No report of the run is committed beyond the lines and figures above.
- Release 1.2 has no layout of its own; U1 did not build its flow commit
  again.
