Release 2.1: the resets at the ports
====================================

Release 2.1 (``margaret_mfnr_reset_mend``) is release 1.2's logic with one
mend of the resets at the ports (``reset_mend/rtl.patch``, applied after
release 1.2's patches), laid out again through every stage of the top's
flow with release 2.0's islands of spare cells. The layout is new; the
ports, pins, pin order and outline are release 2.0's, which are release
1.2's.

Figures are from the working build (8 threads), with release 2.1's whole
sign-off run there with ``--record`` at commit 6d605f4. Release 2.0's
figures are run J's.

Faults and mend
---------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - After a pixel reset the input streams could resume a burst apart:
       a stream that had taken the next burst's first quad into its
       two-entry buffer while another was stalled lost it with the buffer,
       and the join paired two bursts with no error. A second reset during
       the drop after a first, and ports that saw the reset's asynchronous
       fall at different edges, did the same.
     - Each feeder cleared its head and skid entries at the reset and then
       dropped beats at the port until ``tuser[0]``.
     - The buffers keep their beats through a pixel reset. Each stream
       drops beats at its buffer's head until the next first quad of a
       burst, so a marker taken before or at the reset stays. The coarse
       port tags each beat with the reference's two-bit count of bursts
       taken, and after a reset drops only a marker one burst behind the
       one at which the reference resumed. The buffers empty only where a
       pixel reset meets an APB reset, which the pixel side sees through a
       two-flop synchronizer of the synchronized APB reset and the reset
       pipeline.
   * - ``STATUS.BUSY`` stayed set after a pixel reset that met a settings
       transfer, until the next burst.
     - The reset cleared the acknowledge and restarted the request's
       synchronizer at 0, so the receiver raised its fetch for two cycles
       and acknowledged a withdrawn request for one. The APB side missed
       the acknowledge, took the fetch and requested a set that the pixel
       side already held.
     - The acknowledge is held through a pixel reset until the request
       falls, and the request's synchronizer has no reset.
   * - ``apb_pready`` fell between ``apb_clk`` edges when ``apb_rst_n`` was
       asserted.
     - ``apb_pready`` was the APB reset synchronizer's output, which the pin
       clears at once.
     - A register of the synchronized reset drives ``apb_pready`` and resets
       the register block, which so enters reset one edge after the port
       closes and leaves it at the edge that opens the port.
   * - Releases 1.0.1 and 1.1 offered merged quads during a pixel reset.
     - ``merged_tvalid`` was not gated (release 1.2 gates it).
     - Releases 1.0.1 to 2.0 are no longer offered for integration, and
       the build makes the tile and release 2.1 alone.

Tests
-----

``make mend-cases`` plays the testbench run ``reset_mend``. The same
sequences close the runs ``pixel_reset`` (a to c, e) and ``apb_reset`` (d),
which the sign-off plays.

a. Three ways round, on the saturated case's one-level bursts: the
   reference, one alternate, or every alternate stopped short of a burst's
   last quad while the other streams take it and the next burst's first
   quad, then a pixel reset 40 cycles later with every source going on.
b. A second pixel reset while the reference drops beats after a first and
   every alternate holds the next burst's first two quads.
c. A pixel reset at every ``clk_pix`` offset from 0 to 40 after a
   ``COMMIT``, at five commit phases from a pixel side holding no set (205
   trials) and once from a pixel side holding one (41 trials). ``BUSY``
   must read clear within 20 ``apb_clk`` cycles with ``VALID`` set, and the
   burst then merges with the committed set.
d. ``apb_rst_n`` 50 ps before the edge that ends a read of ``STATUS``: the
   read completes with its data and ``apb_pready`` is low after the edge.
   Monitors report an ``apb_pready`` change away from an ``apb_clk`` edge,
   ``apb_pready`` high from the second edge of a reset, and low after the
   third edge after it.
e. A pixel reset in a burst with coarse data, with the next burst's coarse
   data held until its first merged quad has left and released 0 to 7
   cycles later. It kills mutant 90 of the sign-off's mutation run, which
   counted every reference beat as a burst: the coarse marker's capture
   falls 191 to 198 reference beats after the reference's
   resynchronization, twice on 3 modulo 4, and the mutant stops burst 1 at
   merged quad 1536 of 2560 both times (a probe copy of the testbench read
   the feeder's count and the coarse port's tag; it is not committed).

.. list-table::
   :header-rows: 1

   * - netlist
     - a, b (4 sequences)
     - c
     - d
     - result
   * - release 2.1 RTL, synthesized, routed
     - 0 errors each
     - worst ``BUSY`` 12.5 ``apb_clk`` cycles
     - read completes
     - BENCH PASS (``make mend-cases``, ``-on-netlist``, ``-on-spare-netlist``)
   * - release 1.2 RTL, synthesized
     - 258 errors each
     - ``BUSY`` still set in 10 of 205 trials
     - read dropped
     - BENCH FAIL at every one (``make mend-cases-on-valid``, ``-on-valid-netlist``)

Every active ``tready`` rose within 27 ``clk_pix`` cycles after
``rst_pix_n`` rose wherever a committed set existed (9 where a request was
pending), and ``apb_pready`` after the third ``apb_clk`` edge after
``apb_rst_n`` rose, in every reset of the 14 runs (a probe beside the
testbench). The interface gives 40 cycles and the third edge.

Where a set loads at a burst boundary, ``ref_tvalid`` stays high with
``ref_tready`` low for 234 ``clk_pix`` cycles on release 2.1's RTL and on
release 1.2's alike (the ``bursts`` run, a probe beside the testbench), and the throughput figure
stays 1000 quads per 1,000 cycles.

The edge faults cannot be shown by a simulation without delays. ``make
check-reset-structure`` shows the structure in release 2.1's routed netlist
and fails all 14 of its items on release 1.2's synthesized netlist:

::

    PASS  feeder ref buffer              2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
    PASS  feeder alt7 buffer             2 flags, emptied by {{u_reset_pipe.both_stage3[0]$_DFF_P_}}, pixel reset {}
    PASS  coarse port buffer             4 flags, emptied by {{u_reset_pipe.both_stage3[1]$_DFF_P_}}, pixel reset {{u_reset_pipe.stage3[6]$_DFF_P_}}
    PASS  apb_pready from a register     starts {{u_apb.port_reset_q$_DFF_P_}}
    PASS  apb_pready register's data     starts {apb_rst_n test_mode {u_rst_apb_sync.second_stage$_DFF_PN0_}}
    PASS  register block reset           6 registers, starts 30, port register {{u_apb.port_reset_q$_DFF_P_}}, synchronizer {}
    PASS  request synchronizer           2 registers, starts {{u_apb.request$_SDFFE_PP0P_} {u_sync_request.first_stage$_DFF_P_}}

The flags of each feeder's buffer have no path from the pixel reset's
pipeline, so the edge at which a port closes decides only whether a beat is
taken before the reset or after it, and a taken beat is kept. The coarse
port's flags take the pixel reset only to hold its pops. ``apb_pready``
starts at one register, whose data comes from the APB reset synchronizer
(and, in test mode, from the pin), so it changes only at ``apb_clk`` edges;
its output path is timed against the 2.0 ns budget in the sign-off's
``slack`` and in ``make check-ports-spare``.

Layout
------

The top's synthesis gives 46,684 cells (release 1.2: 46,525). The layout
runs release 2.0's stages with the same islands (247, 7,163 cells) and
release 1.3's recovery stages. Its first pass broke the slew limit at the
finish on three pins: two on the reference's burst count on its way to the
coarse port, whose first long-net repeater had been moved 80 um off the
tiles to the spine, 249 um of wire from its driver, and one on the
``test_mode`` net, which the pixel side's first version of the APB reset
synchronizer (a reset synchronizer with a test bypass) loaded at the far
end of the die. The placement now shortens the repeater's step where
moving it off a tile took it beyond the step, and the pixel side samples
the synchronized APB reset through a two-flop synchronizer with no bypass.
The second pass had no pin over a limit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run J)
     - release 2.1 (run K)
   * - setup, func SS; hold, func FF
     - +16.4 ps; +0.2 ps
     - +38.4 ps; +5.9 ps
   * - hold, shift FF
     - 
     - +0.2 ps
   * - flat setup at SS, hold at FF; skew at SS
     - +12.7 ps, +1.6 ps; 75.4 ps
     - +12.7 ps, +4.9 ps; 66.3 ps
   * - west input setup at SS against the 595 ps tree
     - +6.3 ps
     - +18.1 ps
   * - power; the top's own power (goal at most 45.1 mW)
     - 227.53 mW; 45.276 mW
     - 227.15 mW; 44.885 mW
   * - own power by group: registers, buffers and repeaters, clock
       network, combinational, hold cells, spare cells
     - 17.630, 14.560, 6.155, 5.324, 0.981, 0.627 mW
     - 17.481, 14.317, 6.385, 5.194, 0.881, 0.628 mW
   * - cells by group, the same order
     - 15,595, 9,604, 1,205, 32,034, 13,530, 7,163
     - 15,628, 9,559, 1,323, 32,662, 11,010, 7,163
   * - cell area; placed cells
     - 12,093 um2; 79,131
     - 12,010 um2; 77,345
   * - IR drop
     - 1.19%
     - 1.19%

The new layout takes 2,520 fewer hold cells and meets release 2.0's power
goal, which release 2.0 missed by 0.18 mW. The causes were not traced
beyond the group table; the layout differs throughout, the new repeater
step among the reasons. The thinnest hold at sign-off moved from the write
paths into a register file in function (release 2.0) to scan shift, on the
path from the APB reset synchronizer's last stage to the first stage of the
pixel side's synchronizer of it, which shift mode times across the two
clock trees.

Sign-off
--------

The tile's whole sign-off in the same build gives SIGNOFF PASS (29 checks;
``runs/signoff_merge_tile.txt``). Release 2.1's first whole run gave 31
passes and failed ``record`` alone, since ``runs/signoff.csv`` had no row
for the new configuration; the run with ``--record`` gives SIGNOFF PASS
(31 checks, ``record`` not applicable on the recording run;
``runs/signoff_margaret_mfnr_reset_mend.txt``). The mutation run's
survivors are 1, 31, and control 94 and 102, which are release 1.2's 1,
31, 93 and 101 (``runs/r18_survivors.rst``); mutant 90 survived the first
function run and is killed by sequence e.

The project's checks of ``make signoff`` (``SIGNOFF_CHECKS``) ran in the
same build: 152 of 152 pass (``runs/signoff_table.rst``). ``check-slvt``
failed at first on its own label for the synthesized netlist (it named
the level where the netlist's module is ``margaret_mfnr``); it was fixed
and run again, and the table was written from the run of each target.

Both levels pass ``signoff run --release`` at commit e48abb6, the tile
with 29 checks and release 2.1's top with 32, ``record`` among them
(``runs/release_2.1.txt``).

Not run or left open
--------------------

* ``make signoff`` was not run in a fresh clone. The working build ran
  every one of its steps, but not in one invocation, and some stages ran
  twice at 2 and 4 threads before the 8-thread runs that are recorded
  (the layout's stamps hold the thread count); the tile's final DEF at 8
  threads equals a fresh clone's (the local CI's) byte for byte.
* DRC was drawn with the default windows and seeds 5, 102 and 33 on
  release 2.1's layout, with no judged marker (``runs/drc_seeds.rst``);
  the other windows were not drawn on it.
* The coarse stream's order after a pixel reset rests on the rule that a
  burst's coarse data is offered only after its first merged quad has
  left. A source that offered it earlier, while the burst's first
  reference quad waited in the buffer, was tried once beside the testbench
  and stopped the block at the burst's finer level; that case is outside
  the interface and not in the testbench.
* Hold in scan shift is +0.2 ps on the new synchronizer's input (above).
* The power's fall against release 2.0 was not traced to its causes.
