..  ---------------------------------------------------------------
..  fill_01_density.rst   Metal fill against the kit's density rules
..  ---------------------------------------------------------------

==============================================
Run fill-01: metal fill on the kit's rules
==============================================

1. Run
======

The kit's ``filler.py`` (KLayout, run in place under the PDK) and then the
new ``flow/fill.py`` on the routed database and GDS of signoff-03, in a
scratch folder. Sign-off's DRC with the density deck judged the result in a
configuration of the scratch folder that points at its GDS, at 4 jobs,
2,942 s.

2. Findings
===========

signoff-03 failed density alone: Metal2 to Metal5 at 25.1, 28.1, 31.3 and
30.8% against 35% (Mx.j), 25 windows of 800 um under 25% (MxFil.h), and
TopMetal2 at 0% against 25% (TM2.c). The flow's fill was OpenROAD's
``density_fill`` with the platform's rules.

The kit's ``filler.py`` fills only inside a seal ring, so on the block it
exited 0 after 2 min 51 s and added nothing. Given a temporary seal ring and
no-fill markers over the SRAMs and the trunk lanes, it reached 24.2, 26.0,
26.6 and 23.9% on Metal2 to Metal5 in 4 min 21 s. Its fill spacings of 1.5
and 2 um leave the narrow gaps of the routed logic empty. Its ``no_topmetal``
switch turns off TopMetal1 and TopMetal2 together.

3. Fix
======

``flow/fill.py`` fills the streamed GDS in tiles of about 240 um with
KLayout's ``fill_region``: the kit's 3.5 and 4 um squares on Metal1 and
Metal5 and 4.5 um squares on Metal2 to Metal4 in open ground, strips 1 um
wide at the rules' minimum spacing in the routed logic, and 5 x 10 um shapes
on TopMetal1 and TopMetal2. No fill goes into the SRAMs on the layers that
they draw, and TopMetal2 fill stays 5 um from every trunk lane. The script
measures global and 800 um window density on every layer and fails on an
error, on a TopMetal2 shape other than fill, and on fill in or near a lane.

4. Result
=========

Sign-off's DRC passed, 3 of 3 items, 0 violations. The next table gives the
density of the filled GDS, which matches sign-off's density deck to 0.01%.

==========  ========  ==============  ============================
Layer       Global    800 um windows  Limits, global / windows
==========  ========  ==============  ============================
Metal1      41.7%     41.3-43.1%      35-60% / 25-75%
Metal2      39.6%     32.7-42.4%      35-60% / 25-75%
Metal3      40.2%     33.1-43.5%      35-60% / 25-75%
Metal4      46.8%     40.5-49.5%      35-60% / 25-75%
Metal5      42.3%     38.2-43.8%      35-60% / 25-75%
TopMetal1   37.3%     no window rule  25-70%
TopMetal2   36.5%     no window rule  25-70%
==========  ========  ==============  ============================

The GDS now holds about 830,000 fill shapes against 183,000, and the stage
takes about 8 minutes more, on one thread. LVS was not run on this GDS. The
fill is not in the database, so extraction does not see it. On empty ground
the Metal2 to Metal4 pattern reaches 77%, so an empty 800 um window would
break the window maximum; the block has none.
