Release 1.4
===========

Release 1.4 is commit ``46d1c50``. ``make -j 2 release SIGNOFF_JOBS=12``
ran from a clean clone of that commit under ``/work``, so that the lock
was judged, and took 99 minutes. It removed every built result, rebuilt
release 1.2 in its worktree from commit ``5f14b4d`` (routed DEF with
release 1.2's digest), synthesized ``rtl/`` at 0.999 ns and ran the
grade's base flow to GDS (routed DEF with release 1.3's digest, checked
before the ECO), synthesized the patched RTL at 1.000 ns, ran the ECO
stage and its proof, ran ``signoff run --release`` on ``crx_ingress`` and
then on ``crx_ingress_1ghz``, the own checks of each, the floorplan checks
and clock reports, the grade's ``payload`` run at exactly 1.000 ns on the
patched testbench, the views of each grade, the abstract comparison and
both hand-offs::

   SIGNOFF PASS crx_ingress: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 0 of 6 failed
   floorplan check: 34 passed, 0 failed
   SIGNOFF PASS crx_ingress_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: 0 of 6 failed
   floorplan check: 35 passed, 0 failed
   BENCH PASS   (bench-exact-period: the payload run at exactly 1.000 ns)
   lef_compare: equal, 1944 pins and obstructions on 8 layers in A build/release-1.2/build/views/crx_ingress.lef and B build/views/crx_ingress_1ghz.lef
   release: exit status 0

Both levels passed every check under ``--release``, the lock (3 of 3
items on each level; ``signoff lock`` in the working tree finds the 156
locked files equal) and the record included (21 of 21 and 22 of 22 figures within 2%
of ``runs/signoff.csv`` from run ``signoff-9``). The grade's frozen check
kept every item against release 1.3's routed DEF (0 cells added, removed,
resized or moved; 19 nets rerouted; M8, M9, V7, V8 and V9 unchanged), its
faults check caught the four planted faults, and the ECO's routed DEF has
the SHA-256 digest ``14a42dc02ef96506...``, the same as in run ``signoff-9``.

``make views`` read each view back against its routed DEF, and each
passed for both grades: GDS (one top cell ``crx_ingress``, the die
outline, the register files as empty cells), LEF abstract (1,942 signal
pins and 24 M9 supply straps, obstructions on M1 to M8 over the whole die),
Liberty of ``func`` and ``shift`` at SS and FF from the grade's SDCs at
1.000 ns (2,100 delay arcs, each faster at FF, one corner a session),
netlists (56,936 instances for the grade), SPEF (52,646 nets for the
grade) and the SDC of each mode. The grade's insertion delays equal
release 1.3's and those in the integration notes (``core_clk`` 195.3 to
289.5 ps at SS, 115.9 to 179.1 ps at FF). The hand-off holds 567 MB for
``crx_ingress`` and 513 MB for ``crx_ingress_1ghz``, whose spare list
marks the seven used spares with their patch cells and the other 461 as
free. Nothing built is committed.

CI (``.ci/run`` with an empty home folder, 4 jobs) ran on a clean clone of
commit ``6c562b6`` beside this run: 11 passed, 0 failed, in 31 minutes.
The commits after it change the Makefile and scripts in no way.

Two starts of this release at commits ``3de8498`` and ``51e7d31`` stopped
within their first minutes under ``make -j 2``: the ECO include had no
rule for the base's spare list (the serial run of record had built it
first), and then wrote the slack stage's output under a grouped target's
``$@``, which names whichever target make asked for. Commits ``51e7d31``
and ``46d1c50`` mend them; a parallel ``make -j 2 eco eco-check`` in the
working tree then gave the same routed DEF.
