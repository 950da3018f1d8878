fxc_pair, drop study of the chip grid
=====================================

The pair's chip grid is M8 and M9 at a 10.8 um pitch, 1.6 um wide, fed from
two bump arrays at 32.4 um with 16 um pads, and joined to each copy's M7
supply pins by 21 x 7 arrays of V7 cuts. Sign-off's drop check of round 4
reads 1.55% on VDD and 2.02% on VSS against the top's 1.2%. It puts each
copy's 84.73 mW (121 mA a rail) on one node of each of the copy's 22 M7 pins
a rail, at the centre of the pins' outline (y = 85.32 um for both copies).
This study looks for the chip-grid change that brings that figure under 1.2%
with the load kept as it is, and at whether the grid should take it.

Method
------

``make drop-study`` runs ``flow/fxc_pair/drop_study.tcl`` in one OpenROAD
session a variant, on two threads, on the routed pair's database in memory.
Each session rips up the routed grid and builds the variant's with pdngen
from the pair's own pdn script, its strap and cut settings replaced, and
writes the scratch database to ``build/drop-study/VARIANT.odb``. The drop is
read with PSM at the kit's sheet and cut resistances as sign-off takes them,
with the bumps as voltage sources at the M9 feed points, in two ways:

- Point load: the copies' power on the instance, so that PSM hangs it on one
  node of each pin at the pins' centre, as in sign-off's run.
- Spread load: the pins become plain M7 wires, and each rail of a copy draws
  its current evenly from 616 taps, one every 5.4 um along each pin, the
  pitch at which the copy's M6 straps feed it. The figure is compared with the budget after
  adding the block's own 0.44%.

The base variant must give exactly the routed grid's shapes and vias, the
bump list of ``signoff/fxc_pair.bumps.toml``, and sign-off's figure within
10%, or the run fails. It did fail with each copy at 60 mW (VDD 29.3% under
sign-off's figure) and with no sign-off log to compare with. The top's port
buffers (0.18 mW) are left out.

=========== ================ ================= ========
Rail        Sign-off run     Point load here   Gap
=========== ================ ================= ========
VDD         1.55%            1.548%            -0.1%
VSS         2.02%            1.977%            -2.1%
=========== ================ ================= ========

Where the drop sits
-------------------

Each layer made ideal in turn, with the point load on the routed grid:

=========== ========= ========= ========= ========= ========= =========
Rail        none      M7        V7        M8        V8        M9
=========== ========= ========= ========= ========= ========= =========
VDD         1.548%    0.080%    1.322%    1.169%    1.445%    0.381%
VSS         1.977%    0.071%    1.875%    1.533%    1.899%    1.468%
=========== ========= ========= ========= ========= ========= =========

The VDD node lies inside the VDD M8 strap at 83.44 to 85.04 um, so its
current enters the chip grid at once, and most of the drop is in the M9 runs
from the bump rows at 72.9 and 105.3 um down to that strap. The nearest VSS
M8 straps are 3.54 um above the VSS node and 5.7 um below it, so the VSS
current first runs along the copy's own 0.544 um pins. The current files of
sign-off's run on the hand-off (round 4) show both::

   M7,123.1760,85.3200,M7,123.1760,88.8600,4.802e-03      VSS pin, node to M8
   M7,139.3760,84.6300,M7,139.3760,85.0200,4.088e-03      VDD pin, inside the M8 strap
   M9,138.7530,74.0670,M9,138.7530,83.4990,3.441e-03      VDD M9, bump row to M8

Ideal V7 cuts still leave 1.32% on VDD and 1.88% on VSS, and the V7 arrays
are already at the deck's least pitch (0.032 um cuts, 0.046 um apart), so
more cuts are not an option. The deck also caps M8 at 2.0 um wide. With 16 um pads at 32.4 um and
the rails offset by half a pitch both ways, pads of the two rails are 0.2 um
apart, so a tighter bump pitch needs smaller pads.

Variants
--------

Figures in percent of 0.7 V. M8 and M9 give the share of the die that the
grid covers on that layer. "Band" is two extra VSS M8 straps across the
core, centred at 81.64 and 86.84 um, 1.0 um from the VDD strap under the
copies' centre. pdngen takes one M8 setting a rail and rejected a second VSS
setting 2.0 um from the VDD straps (it accepted 2.6 um), so the band is drawn
into the scratch database with the grid's own via arrays.

================ ================================== ===== ===== ===== ====== ====== ====== ======
Variant          Change                             M8    M9    Bumps Point  Point  Spread Spread
                                                                      VDD    VSS    VDD    VSS
================ ================================== ===== ===== ===== ====== ====== ====== ======
base             routed grid and bumps              29.0  29.3  171   1.548  1.977  0.408  0.357
m8-wide          M8 2.0 um wide                     36.2  29.3  171   1.462  1.860  0.372  0.324
m8-pitch         M8 pairs every 5.4 um              57.0  29.3  171   2.042  1.044  0.516  0.248
band             two VSS M8 straps at the centre    30.8  29.3  171   1.548  1.260  0.408  0.432
cuts             V8 at 0.097 um cut pitch           29.0  29.3  171   1.524  1.973  0.403  0.355
bumps-21         bumps every 21.6 um, 10 um pads    29.0  29.3  368   1.077  1.816  0.248  0.219
bumps-row        array moved up 10.8 um             29.0  29.3  155   0.655  2.445  0.358  0.510
m9-wide          M9 3.2 um wide                     29.0  58.6  171   1.048  1.778  0.312  0.275
band-m9-2.4      band, M9 2.4 um                    30.8  43.9  171   1.228  0.976  0.345  0.296
band-m9          band, M9 3.2 um                    30.8  58.6  171   1.048  0.942  0.312  0.266
band-m8-m9-2.4   band, M8 2.0 um, M9 2.4 um         38.0  43.9  171   1.176  0.979  0.315  0.266
band-bumps-21    band, bumps every 21.6 um          30.8  29.3  368   1.077  1.165  0.248  0.220
band-rows        band, both rails on shared rows    30.8  29.3  155   0.655  1.509  0.358  0.932
================ ================================== ===== ===== ===== ====== ====== ====== ======

No single change brings both rails under 1.2%. VDD answers to M9 and to the
bumps, VSS only to an M8 strap of its own beside the copies' centre. Moving
M8 to a 5.4 um pitch puts a VSS strap under the centre and the nearest VDD
strap 0.8 um above the node, so VSS passes and VDD rises to 2.04%. Moving the
whole bump array up by one strap pitch puts a VDD row on the centre row and
takes the VSS rows away from it. The figure follows the position of one strap
or one bump row against the copies' centre height.

Three combinations pass, all with the band:

- band-m9: 1.05% and 0.94%, with M9 twice as wide (29.3% to 58.6% of the
  die).
- band-m8-m9-2.4: 1.18% and 0.98%, with M8 at the deck's 2.0 um (29.0% to
  38.0%) and M9 at 2.4 um (29.3% to 43.9%), with only 0.02% to spare on VDD.
- band-bumps-21: 1.08% and 1.17%, with 1.8 points more M8 but a new bump
  map of 368 pads of 10 um instead of 171 of 16 um.

The least change that keeps the bump map is band-m8-m9-2.4, and the least
metal overall is band-bumps-21.

The pair routes its signals on M2 to M7 only, and the band's vias land on
existing M7 straps and pins, so none of these blocks a signal of the pair.
What they take is M8 and M9 that a chip-level router above the pair would
otherwise have, and for band-bumps-21 the package's bump map.

Recommendation
--------------

The chip grid stays as routed. With the load spread along the pins it
reads 0.41% on VDD and 0.36% on VSS, 0.85% and 0.80% with the block's own
drop, which leaves 0.35% of the 1.2% budget. The pair's drop script, which
spreads the load over pieces of the pins at the bank row's density, reads
0.59% and 0.66% with the block's drop (record "fxc_pair, round 3"). The
combinations that pass the point load lower the spread figure by 0.10% to
0.16%, for 24 to 31 more points of the die on M8 and M9 together, or for a
new bump map.

Sign-off's point load represents the chip grid's resistance from the bumps
to one row of points at the copies' centre, with the whole of each copy's
current drawn there. It does not represent how a copy draws current: its
cells are spread over 237.6 x 153.4 um, and its M6 straps feed every M7 pin
every 5.4 um over 149 um of length. Even the densest region, the bank row at
2.8 W/mm2, covers 154 x 84 um. The band straps pass only because they sit
beside y = 85.32 um, and a floorplan that moves the copies by one of their
8.64 um steps would change the figure without any change in what the silicon
sees.

The pending row ``fxc_pair:ir:drop/*`` therefore stays, with the spread-load
figure standing in. Sign-off could close it by spreading a hardened block's
power along its supply pins, which is a change to the sign-off tool.

Not checked
-----------

- No variant ran through sign-off. The figures use the same engine and
  resistances as sign-off's check but not its script, and VSS is reproduced
  to 2.1%, not exactly.
- No variant was checked for DRC or written back to a flow database. The
  band needs a step after pdngen in the pdn script to be built for real.
- PSM models a wide strap as chains of nodes. In the band variant the new V8
  arrays broke the chain of the M9 strap at x = 327.24 um between 90.27 and
  99.70 um, and the spread VSS figure rose from 0.36% to 0.43% because the
  model lost that run of M9. Spread figures of a changed grid are good to
  about 0.1%. Bumps that sit between M8 crossings of their rail (VSS in band-rows)
  also read worse than their geometry explains.
- The taps leave out the copy's M6 between its pins, so the spread figure is
  on the high side. The block's own 0.44% is added as it is.
- Bump current and current density were not judged.

One run of ``make drop-study`` took 26 min on two threads and writes
13 scratch databases of 27 MB each to ``build/drop-study``.
