Mutation survivors of releases 1.1 and 1.2
==========================================

Release 1.2 gates ``merged_tvalid`` at the port from the first edge of a
pixel reset. Its RTL change and testbench leave the sign-off's mutation
draw of the top as it was at release 1.1, so the survivors of both releases
are the same. This record takes each survivor of the top and of the tile,
says whether a test can catch it, and gives the proof or the argument that
stands where none can.

Release 1.2's mutation run
--------------------------

You run the check on release 1.2's patched sources with::

    signoff run signoff/margaret_mfnr_valid_reset.toml --only mutants -j 3 --out build/ci/survivors_valid_mutants_12

It ran twice, with ``rtl.patch`` (sha256 ``8330ee65``) both times. The
first run had ``bench.patch`` ``f470002e`` and 13 runs, ``valid_reset``
among them (``--out build/ci/survivors_valid_mutants``). The second had
the committed ``bench.patch`` ``57fbb837`` and ``design.json``
``378f0233``, whose twelve runs play the ``valid_reset`` cases inside the
``saturated`` run. Both passed with the same figures, in 881 s
and 899 s (15 min wall, 2.4 GB each)::

    PASS  mutants      2 of 2 items passed, 899 s
    all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 2 set aside)
    control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 3 set aside)

In both, every drawn mutant has the number and verdict that it had at release 1.1
(``build/signoff/margaret_mfnr_saturated/mutants/mutants.csv``). No mutant
was drawn in the lines that ``rtl.patch`` adds. The survivors are 1, 31,
34, 93 and 101. Mutants 1 and 34 are proved equivalent
(``operand_select``, ``slope_select``, ``runs/r16_saturated_eco.rst``).

Survivors
---------

No survivor can change an output of the top for legal input, so no new
bench test was written and ``eco_valid_reset/survivors.patch`` does not
exist. ``eco_valid_reset/design.json`` is unchanged.

.. list-table::
   :header-rows: 1

   * - survivor
     - named mutation
     - verdict
   * - top 31 (release 1.0's 30), ``u_backend.tag_q[5]``'s valid bit reset to 1
     - ``tag_valid_reset``
     - argued below, no proof run
   * - top 93, ``merge_tile.sv:114`` (``u_tile0``)
     - ``noise_gate_reset``
     - argued, equal at the tile for any input, and every proof undecided
   * - top 101, ``weight_unit.sv:62`` (``u_tile3``, unit 1)
     - ``divide_last``
     - argued, differs at the tile with free inputs, and the proof under the top's schedule is undecided
   * - tile 103, ``merge_pipeline.sv:69``, reset of ``replay_count_q``
     - ``replay_count_reset``
     - proved under the top's schedule (Yosys and ABC), see the caveats
   * - tile 111, ``weight_unit.sv:200``, reset term of channel 0's even gate
     - ``weight_gate_reset``
     - argued, and the proof under the top's schedule is undecided
   * - tile 3, ``merge_pipeline.sv:217``, positive saturation of channel 3
     - ``positive_saturation``
     - argued from a bound on the merged value, no proof run

Proofs
------

The proofs compare the RTL with a mutant copy written by
``scripts/mutate_rtl.py``. At the tile with free inputs only
``noise_gate_reset`` can hold, because the other three can show when a replay
comes without its live pass or without ``replay_first``. Those are proved
inside the harness ``tile_scheduled`` of ``tests/mutant_harness.sv``. It
instantiates the top's own ``reset_pipeline``, ``tile_scheduler``,
``broadcast_source`` and ``column_hop`` in front of the tile, wired as for
``u_tile0``. The scheduler's inputs, every quad and the noise settings are
free, which allows more than the top does. The replay data are free as
well, so the harness cannot show that a replay repeats its live pass.

The equivalence checker was tried first on each, in mode settled or reset (``tools/README.rst``,
section Mutants). None ended in a proof:

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make equiv-mutant MUTANT=noise_gate_reset THREADS=2 MUTANT_WALL_S=60``
     - ``INCONCLUSIVE (exit 2)``, no relation between the registers
     - 61 s
   * - the same job by hand in mode reset, ``rst_n`` low for 2 cycles, 300 s budget
     - ``INCONCLUSIVE (exit 2)``, the clock gate ``u_noise_gate.u_icg`` left open
     - 4 min 31 s
   * - ``make equiv-mutant-harness MUTANT=divide_last THREADS=2 MUTANT_WALL_S=600``
     - lowering ``EQUIVALENT (exit 0)``, mutant ``INCONCLUSIVE (exit 2)``
     - 8 min 24 s
   * - the same for ``replay_count_reset``
     - mutant ``INCONCLUSIVE (exit 2)``
     - 8 min 49 s
   * - the same for ``weight_gate_reset``
     - mutant ``INCONCLUSIVE (exit 2)``
     - 8 min 41 s

Yosys and ABC stand in for these steps. ``scripts/prove_mutant.py`` reads
both designs with ``read_slang``, turns each register behind a clock gate
into one with the enable ``ENA | SE`` (``scan_en`` is tied low), builds a
miter of the two, starts every register at zero and runs ``dprove``. A
mutant passes only on ``Networks are equivalent``, and a time-out or any
other end is reported as undecided. Both designs start from the same state
of zeros, as in the sign-off's own proofs, and ``rst_n`` (``rst_sync_n`` in
the harness) is free in every cycle after it. Constants that the RTL leaves
as x are read as 0 in both designs. One thread was used::

    make prove-mutant MUTANT=replay_count_reset MUTANT_HARNESS=tile_scheduled

which runs ``scripts/prove_mutant.py`` into
``build/mutants/proofs/replay_count_reset_tile_scheduled`` with a limit of
1,200 s (``PROVE_TIMEOUT_S``).

.. list-table::
   :header-rows: 1

   * - mutant, harness
     - verdict
     - time
   * - ``slope_select``, ``tile_alone``
     - PROVED, as the equivalence checker did (the ABC step run by hand on the script's miter)
     - 4 min 39 s
   * - ``divide_last``, ``tile_alone``
     - DIFFERENT, output asserted in frame 16, as the equivalence checker found
     - 6 min 43 s
   * - ``replay_count_reset``, ``tile_scheduled``
     - PROVED, ``K-step (K= 1,I=120): Latches = 0``
     - 10 min 30 s
   * - ``noise_gate_reset``, ``tile_alone``
     - UNDECIDED, global conflict limit after 828 s, then ``scorr`` and
       ``pdr`` stopped at 1,300 s
     - 14 min 19 s, 21 min 40 s
   * - ``divide_last``, ``tile_scheduled``
     - UNDECIDED after 788 s, then ``scorr`` (1,163 latches left) and
       ``pdr`` stopped at 1,300 s
     - 13 min 40 s, 21 min 40 s
   * - ``weight_gate_reset``, ``tile_scheduled``
     - UNDECIDED, 625 latches left at the conflict limit, then
       ``dprove -G 50000000 -T 600`` stopped at 1,200 s in ``pdr``
     - 10 min 2 s, 20 min

The first two rows calibrate the flow against the equivalence checker's known verdicts. A
proof inside the harness means something only if the harness reaches a
replay. A mutant that drops quad 0 of each replay from the tile's valid
chain was built into the same miter (outside the project) and simulated by a
simulator outside the project with the reset released at cycle 6, ``settings_held_east`` high,
every head valid and random quads. The first ``merge_valid`` comes at cycle
108, and the miter's output rises there::

    difference: gv 1 tv 0 gd ffe0ffe200580074 td 0000000000000000
    first merge_valid at cycle 108, first difference at cycle 108

The same stimulus, with a pixel reset from cycle 140 to 160 in the middle
of a replay, leaves the miter of ``replay_count_reset`` low for 800
cycles. ABC's own search for the dropped quad (``dprove``, then ``bmc3``
to frame 88) found nothing in 20 minutes, since the first difference lies
more than 100 frames deep.

Mutant 103 is proved. The claim is that for every schedule the top's
scheduler can make, from a start of zeros, the mutant tile gives the same
``merge_valid`` and ``merge_data`` as the RTL in every cycle. It rests on
the harness's wiring being the top's, which was read from
``margaret_mfnr.sv`` and not checked by a tool, and on the Yosys and ABC
flow, which has no certificate. It holds for every tile, which the top
drives alike.

Arguments
---------

Mutant 93 keeps the four noise registers through a reset cycle without
``live_end``. They are read only by the weight units, and their values reach
state only through ``total_stage3_q`` at ``total_write`` and the ``A``
registers at ``divide_last``, both of which need ``busy_q``. ``busy_q`` is
set only by ``tile_done``, one edge after an edge that loads the noise
registers in both designs, and a reset clears it. The operand pipeline
(phases 0 to 2) reads only values loaded after that edge, so every output
is equal at the tile for any input, as ``runs/r10_mutant_survivors.rst``
argues. Both checkers stall on the products of the weight units, whose
pipeline registers differ between the designs in reachable states.

Mutant 101 writes unit 1's ``A`` register at slot 1, phases 0 and 1, as
well as at phase 2. The register differs only until the phase 2 write, 9
and 10 cycles after the tile's last live quad. The tile's own replay reads
it from cycle 26, and the tile two before, of the same parity, ended its
replay by cycle -39, because the scheduler starts every replay a fixed 26
cycles after its last live quad and reads 64 quads in a row.

Mutant 111 keeps channel 0's even ``A`` register through a reset. A replay
of the scheduler always follows its own live pass, whose ``divide_last``
writes the register 16 cycles before the replay reads it, and a reset
drops a pending replay. The register is therefore written before every read
after a reset.

Mutant 31 leaves a valid tag of zeros in ``tag_q[5]`` through a back-end
reset, which runs down the pipe once the reset ends. At the update stage
(``tag_q[17]``) it adds to bank 0, entry 0 (row 0, column 0, tile 0,
parity 0, not first). Only tile 0's quads reach that entry, with row 0 at
parity 0 or row 4 at parity 1. The row parity restarts at 0, and the first
tile 0 after a reset writes the entry as a first contribution whether its
``first_row`` is set (parity 0, row 0) or not (parity 1, row 4), at least
64 + 26 cycles after the reset. The drain reads the entry only with tile 0's
block, after that write, and the phantom starts no coarse read or readout
because its tag is not row 7, column 7. No proof was attempted, because the
entry lives in a register file macro.

Mutant 3 never saturates channel 3 at +32,767. The merged value is
``d (1024 - A) / 1024`` with ``A`` about ``1024 S / (S + K)``, where ``S``
is the tile's sum of ``d`` squared and ``K`` at most 2^28 (variance times
shrink over 16). Because ``S`` holds this ``d`` squared, the value is at
most ``sqrt(K) / 2 = 8,192``, plus 64 for the rounding of ``A``. The
replay repeats the live pass from the replay buffers, so the bound holds at
the top. An inactive tile replays stale buffer contents, but ``tile_sum``
masks it.

Named mutants on release 1.2's testbench
----------------------------------------

``make mutant-bench MUTANT=name`` (``scripts/mutants.mk``) copies
``build/eco_valid_reset/src`` to ``build/mutants/bench_NAME``, applies the
mutation to the copy's RTL, writes ``design.json`` and ``bench.toml`` there,
and runs ``signoff run ... --only bench``. It passes only if every run has a
result and one fails. The unchanged copy must pass first
(``build/mutants/bench_reference``). A copy whose RTL does not elaborate
leaves every run without a result and fails the target.

.. list-table::
   :header-rows: 1

   * - ``MUTANT``
     - result
   * - reference (12 runs, ``bench.patch`` ``57fbb837``)
     - ``PASS bench 16 of 16 items passed, 51 s``
   * - ``valid_gate_open`` (release 1.2's port gate held open)
     - KILLED in 52 s, by ``saturated`` alone
   * - ``noise_gate_reset``
     - SURVIVED, every run passes in 77 s, and the target fails as it should

``make -f Makefile -f scripts/mutants.mk mutant-bench MUTANT=valid_gate_open
MUTANT_BENCH_JOBS=2`` took 1 min 47 s with the reference. The kill comes
from the RTL's own assertion, which stops the run::

    [7072000] %Error: margaret_mfnr.sv:1209: Assertion failed in margaret_mfnr_tb.dut.valid_low_in_reset: 'assert' failed.

The sign-off's mutation runs leave assertions out, so the same copy was
also built with Verilator's ``--no-assert`` (outside the sign-off command).
The testbench then catches the mutant itself in ``saturated``::

    ERROR cycle 7429: merged_tvalid high after edge 1 of rst_pix_n, quad taken: got tuser 0 tlast 1 tdata 12982459350324f6, expected none before quad 256

and ``pixel_reset``, ``both_resets``, ``scan`` and ``apb_reset`` pass on
it. With 13 runs, before ``valid_reset`` left ``design.json``, only
``valid_reset`` failed on it (through the same assertion, at 1,169 ns).

Open
----

* Mutants 93, 101, 111, 31 and 3 stay argued. The proofs of 93, 101 and
  111 were stopped undecided after about 20 minutes each.
* The tile's own mutation run (``signoff/merge_tile.toml``) was not
  repeated. Only ``valid_gate_open`` and ``noise_gate_reset`` were run
  through ``mutant-bench``.
* Whether the ``valid_reset`` cases' own monitors catch ``valid_gate_open``
  without the RTL assertion was shown only in the ``saturated`` run built
  outside the sign-off command with ``--no-assert``.
* The proofs of 93 and 101 might close with a helper invariant that
  relates the noise registers, or the ``A`` register, to ``busy_q`` and the
  scheduler's counters. None was written.
