Run 25: the soft demapper mended, and the six layouts built on it
=================================================================

Fault
-----

The first specification took, on each of the two nearest rings, the two
points that bracket the symbol's angle, at arcs ``ea`` and ``ea - L``. A
symbol lying on a point then had candidates at arcs 0 and ``-L`` only, so
whenever the far candidate had weight the soft expectation was pulled
toward the next point, and near every point the detector's output had the
opposite sign to the residual. Passes 2 to 4 moved a correct track off the
constellation until the two weights balanced. The far weight is zero only
where ``L^2 >> s`` reaches 128, so most of the range of s was affected.
The RTL matched the model bit for bit, and the bench compared the output
with the model alone, so no test saw it.

Noise-free frames with pilots, turned by 0.1 turn (36 degrees), in the
model's convergence check: its ``on_points`` scenarios, and the old form as
its ``bracketing-pair`` variant. The outer ring's half spacing is 6.43
degrees on the 64APSK (28 points) and 5.63 on the 256APSK, whose rings
run from radius 350 to 1540 with their points aligned.

.. table:: Symbol error rate and mean residual against the points sent

   ========================================= ================= =================
   frame                                     old form          mended form
   ========================================= ================= =================
   64APSK, radii 214 to 1500, s = 4          0, -0.143 deg     0, -0.143 deg
   64APSK, radii 214 to 1500, s = 12         0.4374, -6.338    0, +0.139
   64APSK, radii 214 to 1500, s = 31         0.4359, -6.286    0, +0.207
   256APSK, aligned rings, s = 12            0.6780, +5.651    0, +0.137
   256APSK, aligned rings, s = 31            0.4477, +5.566    0, +0.058
   ========================================= ================= =================

Of the 64 frames (both constellations, s = 0 to 31) the old form failed 44
and the mended form none. With a noise of 10, 20 and 40 per component on
the model channel's constellations at s of 7 (256APSK only), 9, 11, 12, 16
and 31, a scratch script on the model (not committed) counted as many
wrong symbols with the mended form as with derotation by the true phase,
or one fewer.

Fix
---

The nearest point of each ring is found first. The ring whose point is
nearer (the even-numbered one on a tie) gives that point and both its
neighbours, and the other ring its point alone, four candidates as before
(:doc:`../doc/algorithm`, Soft demapper). A form with three candidates on
each ring was tried first and gave the same accuracy, but one lane
synthesized to 9,441 cells and 1,120 registers against 7,898 and 980, and
the block's placed cells filled 58.4% of the frozen outline less the
macros, against the floorplan check's 54% +- 2. The form with four
candidates costs 8,493 cells and 1,048 registers a lane (one lane alone,
1 ns, slow corner) and the block fills 55.2%. Its latency stays at 11
cycles.

Two reviews of the specification (design review rows 54 to 62) found the
cost above, the fall of the detector's gain where ``L^2 >> s`` is near 30
(stated with the bound ``L^2 >> s >= 64`` on the algorithm page and the
register map), the condition under which the other ring's term cancels,
and a missing tie between the rings in the model's fixed demapper vectors.

Checks
------

- The model's demapper vectors (three seeds of 20,000, the fixed corner
  cases with the new ties among them) against one ``demapper_lane`` in
  Verilator: no mismatch. The same harness with the old model's vectors
  gave 6,963 mismatches of 20,000.
- ``python3 model/check_convergence.py``: 160 passed, 0 failed, the 64
  ``on_points`` frames among them; ``--variant bracketing-pair --only
  on_points``: 20 passed, 44 failed (``rms 7.79 deg``, ``SER 0.4374``,
  ``mean residual -6.338 deg`` at s = 12 on the 64APSK).
- Bench test ``on_points`` (run ``descriptors,on_points``): on the previous
  RTL, model and case, every beat matched the model and the test failed
  with 4,803 of 10,800 and 4,158 of 8,100 data symbols off their points
  (7.880 and 5.591 degrees against bounds of 0.643 and 0.562) and none at
  s = 4. On the mended RTL it passes with none off and 0.102, 0.133 and
  0.141 degrees.
- ``signoff run signoff/crozon.toml --only lock,design,bench,coverage,mutants``
  on the mended sources: lock, design, bench (16 items) and coverage
  passed; mutants: see below.
- The limits of the method were measured again and stand as the algorithm
  page gives them: at 24 dB no slip in 20 frames without pilots at 775 Hz
  and 14 of 20 at 950 Hz; at 5 kHz with pilots 1 and 6 of 100 frames
  slip with 50 and 100 Hz of linewidth. The weight-shift table of the
  model's notes comes from ``--shift 6`` to ``11`` with 12 frames a
  setting.

Layouts
-------

Synthesis (cells, the twelve macros aside) and the layout's own timer at the
end of each flow (SS setup and FF hold). The grade's and the base's negative
figures are the reset-gated ready feed-throughs, which that timer reads
about 60 ps worse than the sign-off (the grade's worst register path reads
+8.6 ps there):

.. table:: Layouts on the mended RTL

   ===================== ============ ============ ============ ===========
   layout                synthesis    setup (ps)   hold FF (ps) SLVT
   ===================== ============ ============ ============ ===========
   crozon                94,844       +2.1         +5.8         12.8%
   crozon_bypass         (ECO)        +2.0         +5.8         12.8%
   crozon_low_power      91,307       +7.4         +0.5         13.9%
   crozon_fast           95,203       -47.0        -13.7        12.4%
   crozon_fast_spares    95,203       -45.0        -11.3        13.9%
   crozon_fast_metal     (metal ECO)  -45.0        -11.3        13.9%
   ===================== ============ ============ ============ ===========

The first build of ``crozon`` failed the project's clock-slew check: four
second-level tree buffers behind one driver, on a net of 102 um, read 60.4
and 60.5 ps at their inputs at SS against the 60 ps clock-path limit
(``clkbuf_4_2_0_clk/A``, ``clkbuf_4_3_0_clk/A``). Three fixes were tried
and measured with the same check:

.. table:: The long tree net of ``crozon``

   ============================================= ==================================
   attempt                                       worst tree pin at SS
   ============================================= ==================================
   tree as before, buffers 50 um apart           60.5 ps (``clkbuf_4_3_0_clk/A``)
   wide wires on every tree net over 50 um       69.0 ps, same pin
   ECO: driver to BUFx24 (SLVT), net rerouted    69.6 ps, driver output 21 ps
   ECO: wide wires on that net alone, rerouted   72.5 ps
   buffers 45 um apart, wide wires over 45 um    stopped at global route: setup
                                                 -47.5 ps on a BIST compare path
   buffers 45 um apart                           hold -14.5 ps at SS in the flow
   buffers 48 um apart                           50.2 ps, setup +2.1 ps, hold
                                                 +5.8 ps (flow's timer)
   ============================================= ==================================

The wire, not the driver, set the slew, and every reroute of that net
(wide or not) came out with more jogs and more resistance than the tree
stage's first route (68 DEF segments, mostly M5, against 165 over M2 to M7
with wide wires). The released settings now space the tree cells 48 um
apart; the derivative and the grade keep their 45 um, and the base its
45 um with wide wires.

The bypass ECO on the first rebuilt layout found one new register
(``u_control.frame_bypass``) 0.7 ps short of hold at FF, and hold repair
over the whole layout then inserted 626 buffers and resized 18 cells on
paths that the patch never touched. The ECO now puts one delay cell in
front of each register pin that misses, routes and times the layout again,
and repeats for up to four more rounds. On the final layout the register
missed by 22.8 ps; three rounds took it to +5.8 ps. The patch adds 93
cells (85 gates, 5 registers, 3 delay cells), removes 77, resizes and moves
none, and routes 270 nets again. On the layout with wide tree wires its
global route left one track of overflow in one gcell, which detailed
routing closed with no violation, so the ECO now leaves up to two tracks
to detailed routing. The ECO's goal on added cells was 90, derived from
release 1.1's 86 on the first layout; it is 95 now.

Sign-off
--------

The sign-offs ran with ``--record`` on the final layouts, two at a time
(``make signoff-released``, ``signoff-fast``, ``signoff-spares``,
``signoff-metal``), each with the project's own checks and views beside
it::

   SIGNOFF PASS crozon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN_CHECKS PASS 8 checks
   VIEWS_CHECK PASS 3 read-backs

``crozon``'s run took 87 minutes on six threads. The grade's run was
killed for want of memory 33 minutes in, when a continuous-integration run
was started beside the two sign-offs and the machine's free memory fell to
2 GB. Its lock, placement, size, grid, design, structure, frozen,
equivalence, LVS, crossings, electrical, parasitics, slack and corners
checks had passed, with setup +10.4 ps at SS (``m_axis_tready`` to
``u_output.stored[3]``) and hold +8.5 ps at FF; its own checks passed 8 of
8, and its Liberty views read ``m_axis_tready``'s setup 3.2 ps (SS) and
2.9 ps (FF) optimistic against the 2 ps that the read-back allows, as the
base's did in run 24 (a ``tool:`` row in ``signoff/pending``; the path was
not traced again). The sign-offs of the bypass ECO and the derivative were
not run.

.. table:: Sign-off figures of ``crozon`` beside release 1.0's (ps unless marked)

   ================================ ============== ==============
   figure                           release 1.0    release 1.5
   ================================ ============== ==============
   setup, func SS                   +16.5          +13.4
   setup, ``rst_n`` to              +66.2          +63.6
   ``s_axis_tready``
   hold, func FF                    +4.6           +5.6
   hold, func SS                    +21.5          +11.4
   setup, shift SS                  +1,845         +1,845
   port skew at SS, clk             10.4           7.8
   power at peak load (mW)          175.6          179.4
   static IR at peak (sign-off)     1.30%          1.31%
   clock tree slew at SS (own)      53.2           50.2
   DRC markers beyond stock classes 0              0
   ================================ ============== ==============

The sign-offs of the base and the metal change were started next, but
stopped after 20 and 68 minutes, when the continuous-integration checks,
run one at a time on the same builds, found the floorplan check failing on
the derivative's and the base's placed layouts::

   FAIL route_overflow: global route overflow 1 tracks in 5 s: 1 gcell edges over: horizontal at (153.3300, 66.6900) - (153.9000, 67.2600)
   FAIL route_overflow: global route overflow 1 tracks in 6 s: 1 gcell edges over: horizontal at (153.3300, 67.8300) - (153.9000, 68.4000)

Both lie just below the foot of column 4, where the read data of macro 3
(``u_buffer.g_macro[3]``, R0, its pins on its left edge at x = 153.75 um)
leave for the strip, 335 cells within 6 um of the spot and no spare among
them. The derivative's placed layout routes clean with its channel B corner
bands at 30% in place of 35%. On the base a 30% band left two tracks over
and 40% one, since a lower band in the channel pushes cells into the strip
below it, so a new setting holds the strip below channel B, and half a
column on either side, to 50% over 6.48 um: the base's placed layout then
routes with no overflow and passes all 14 floorplan checks (55.3%, 98 spare
groups, farthest site 17.0 um). The grade, at 35%, routed clean and keeps
its settings. Both new placements were then laid out to GDS with no
routing violation and no antenna violation: the derivative with setup
+2.3 ps at SS and hold +0.2 ps at FF in the flow's timer and its tree at
59.3 ps at SS in the project's clock-slew check, the base with its tree at
53.6 ps. The metal change on the new base found its patch again
(``r_data[11]`` takes the old function OR a product of four base nets),
routed 13 nets with no violation and left every cell of the base
unchanged. Neither is signed off.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ce32736, with an empty environment
and home and nothing else running, ended in ``18 passed, 0 failed`` after
17.6 minutes. An earlier whole run beside two sign-offs ran the machine out
of memory and was stopped (above). The released sources' mutant check
leaves the same three control mutants as before (96, 104 and 109).

Not checked
-----------

- The sign-offs of ``crozon_bypass``, ``crozon_low_power``,
  ``crozon_fast`` (killed), ``crozon_fast_spares`` and
  ``crozon_fast_metal`` on the mended layouts; their ``record`` items stand
  in ``signoff/pending``.
- The derivative's and the base's layouts with their new placement
  settings, and the metal change on the new base, beyond the flow's own
  reports and the clock-slew check.
- The power page's figures for the derivative, which are run 16's.

Partial sign-offs
-----------------

With the time left, ``signoff run ... --only slack,electrical,clocks`` ran
on the bypass ECO and on the derivative's final layout, two at a time; the
clocks item had not ended when the run was written up:

.. table:: Partial sign-offs (ps)

   ===================== ============ ============ ============ ===============================
   layout                setup SS     hold FF      hold SS      electrical
   ===================== ============ ============ ============ ===============================
   crozon_bypass         +13.4        +5.6         +11.4        fail: 48 pins over 200 ps at SS
   crozon_low_power      +20.6        +8.2         +10.7        pass
   ===================== ============ ============ ============ ===============================

The bypass ECO's slew misses sit on the scan link into which it stitches
its new copy register (``u_control.frame_bypass`` SI 299 ps, the base's
hold buffer ``hold28033`` beside it 296 ps at SS): the link's driver does
not carry the added wire. It stands in ``signoff/pending``; the ECO's scan
stitching is the next change.
