.. ===========================================================================
.. runs.rst : table of layout and sign-off runs
.. ===========================================================================

==================
Runs of the Design
==================

Every layout or sign-off run that decided something is listed below, with a
record of its own where it changed the design or the flow. Slack is at the
slow corner (setup) and the worse of both corners (hold), in ps. Area is the
standard-cell area without fill. Runs eco-s1 and eco-s2 are sign-off runs of
the top's change order on the main build, before the clean run eco-1, and
the change order's global routes keep their overflow by design (n/a). The
pw runs are trials of release 1.2's power measures on working copies,
judged by --only runs of sign-off (section 3 of the record). Run reh-1 wrote
the record of figures with --record, and rel-1 is release 1.2. The sp and tp
runs are the first layouts of release 1.3 with spares and decaps, made
stage by stage on the main build or a copy and judged at the flow's reports
or by sign-off with an --out folder of its own (nosp is tp-6 without spares
or decaps). Run reh-3 wrote the record of figures of release 1.3, and rel-2
was its first build. The rg and fx runs are trials of the top's second
layout of release 1.3 on copies of the main build, judged by the flow's
reports or by ``--only timing`` runs of sign-off (timing only). Run reh-4
was stopped once the top's placement check had failed; reh-5 wrote the
top's new figures with --record, and rel-3 is release 1.3. The co runs are
trials of release 1.4's change order on the main build's copy of release
1.3's top, judged at the change order's final report; cf-1 signed one off
with an --out folder of its own. Run rel-4 was the first build of release
1.4, which failed one bad case of its own checks, and rel-5 is release 1.4.
The tr runs are trials of release 1.5's new top on copies of the build,
each a whole ``make signoff`` from an empty folder (tr-2 resumed from its
own routed top after a fix of the ECO stage's script). Run reh-6 wrote the
top's new figures with --record, and rel-6 is release 1.5.

=========== =========== =========== ============== ====== ====== ===== ======== ===== ======== =====================
Run         Level       Commit      Stage reached  WNS    TNS    Hold  Overflow DRC   Area um2 Record
=========== =========== =========== ============== ====== ====== ===== ======== ===== ======== =====================
tile-p1     render_tile d3a85bc     final          +46.3  0      +0.5  0        0     5,029    tile_p1.rst
tile-s1     render_tile d1c8ab0     sign-off       +25.3  0      +14.3 0        0     4,973    tile_s1.rst
top-p1      render_top  76e773d     cts            -666.8 -3.3e6 +1.7  n/a      n/a   n/a      top_p1.rst
top-p2      render_top  8127567     final          +7.4   0      +1.7  0        0     n/a      top_p2.rst
tile-s2     render_tile 27348cf     sign-off PASS  +24.4  0      +14.6 0        0     5,032    tile_s2.rst
top-s1      render_top  27348cf     sign-off FAIL  n/a    n/a    n/a   0        596   10,515   top_s1.rst
top-s2      render_top  c84d54f     sign-off FAIL  +32.6  0      +4.3  0        n/a   n/a      top_s2.rst
top-s3      render_top  8da4b14     sign-off, cut  n/a    0      n/a   0        n/a   n/a      top_s3.rst
top-s4      render_top  bb8ba0c     sign-off PASS  +18.9  0      +1.3  0        0     10,525   top_s4.rst
clean-1     both        19c0f35     tile PASS, top n/a    n/a    n/a   n/a      n/a   n/a      clean_1.rst
                                    stopped
clean-2     render_tile a74d5df     sign-off PASS  +24.4  0      +14.6 0        0     5,032    clean_2.rst
clean-2     render_top  a74d5df     sign-off PASS  +18.9  0      +1.3  0        0     10,525   clean_2.rst
eco-s1      render_top  c805fda     sign-off FAIL, -166   -1729  n/a   n/a      n/a   n/a      eco_1.rst
                                    cut
eco-s2      render_top  fa226e2     sign-off PASS  +0.9   0      +0.3  n/a      0     10,600   eco_1.rst
eco-1       render_tile fa226e2     sign-off PASS  +24.4  0      +14.6 0        0     5,032    eco_1.rst
eco-1       render_top  fa226e2     sign-off PASS  +0.9   0      +0.3  n/a      0     10,600   eco_1.rst
pw-c4       render_tile trial       power, timing  +21    0      +13   0        n/a   n/a      release_1_2.rst
pw-t2       render_tile trial       sign-off FAIL  +21.3  0      +15.0 0        0     n/a      release_1_2.rst
pw-t3       render_tile trial       power, timing  +38.4  0      +14.7 0        n/a   n/a      release_1_2.rst
pw-g3       render_top  trial       power, timing  +7.4   0      +3.2  0        n/a   n/a      release_1_2.rst
pw-s1       render_top  trial       sign-off FAIL  +28.0  0      -0.9  0        0     10,168   release_1_2.rst
reh-1       render_tile a7ee5f8     sign-off PASS  +36.5  0      +15.6 0        0     5,004    release_1_2.rst
reh-1       render_top  a7ee5f8     sign-off PASS  +30.2  0      +10.4 0        0     10,548   release_1_2.rst
rel-1       render_tile 02f58d3     sign-off PASS  +36.5  0      +15.6 0        0     5,004    release_1_2.rst
rel-1       render_top  02f58d3     sign-off PASS  +30.2  0      +10.4 0        0     10,548   release_1_2.rst
decap-1     cells       d02a6e5     ngspice, 54    n/a    n/a    n/a   n/a      n/a   n/a      Decap and Filler
                                    figures                                                    Cells table
sp-1        render_tile trial       sign-off PASS  +36.5  0      +17.2 0        0     5,073    release_1_3.rst
tp-2        render_top  trial       final          -16.2  -27.9  +2.8  0        0     n/a      release_1_3.rst
tp-3        render_top  trial       detail route   n/a    n/a    n/a   0        69    n/a      release_1_3.rst
tp-5        render_top  trial       detail route   -47.2  -240.8 -6.8  0        97    n/a      release_1_3.rst
tp-6        render_top  trial       sign-off FAIL  -24.7  n/a    +10.0 0        0     10,652   release_1_3.rst
tp-7        render_top  trial       global route   n/a    n/a    n/a   yes      n/a   n/a      release_1_3.rst
nosp        render_top  trial       final          +14.9  0      -2.8  0        0     n/a      release_1_3.rst
tp-8        render_top  trial       detail route   -22.2  -351.5 -2.1  0        9     n/a      release_1_3.rst
sp-2        render_tile trial       sign-off FAIL  +32.9  0      +17.6 0        0     5,075    release_1_3.rst
tp-11       render_top  trial       global route   n/a    n/a    n/a   yes      n/a   n/a      release_1_3.rst
reh-2       render_tile dbcb319     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_3.rst
reh-2       render_top  dbcb319     sign-off FAIL, pass   0      pass  0        n/a   n/a      release_1_3.rst
                                    cut
tp-13       render_top  trial       final          +21.2  0      -3.9  0        0     n/a      release_1_3.rst
reh-3       render_tile 5292464     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_3.rst
reh-3       render_top  5292464     sign-off PASS  +35.9  0      +16.3 0        0     10,907   release_1_3.rst
tp-15       render_top  trial       final          +39.5  0      -1.5  0        0     n/a      release_1_3.rst
rel-2       render_tile 2e0832d     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_3.rst
rel-2       render_top  2e0832d     sign-off PASS  +35.9  0      +16.3 0        0     10,907   release_1_3.rst
rg-1        render_top  trial       timing only    +6.3   0      +8.3  0        n/a   n/a      release_1_3_rel_3.rst
rg-2        render_top  trial       final          -24.0  -93.0  +4.9  0        n/a   n/a      release_1_3_rel_3.rst
rg-3        render_top  trial       detail route   n/a    n/a    n/a   0        n/a   n/a      release_1_3_rel_3.rst
fx-1        render_top  trial       timing only    +21.8  0      +9.5  0        n/a   n/a      release_1_3_rel_3.rst
rg-4        render_top  trial       timing only    +23.8  0      +5.7  0        n/a   n/a      release_1_3_rel_3.rst
reh-4       render_top  f2aab6a     sign-off FAIL, +23.8  0      +5.7  0        n/a   n/a      release_1_3_rel_3.rst
                                    cut
rg-5        render_top  trial       final          -16.0  -25.1  -0.7  0        0     n/a      release_1_3_rel_3.rst
fx-2        render_top  trial       final          +20.4  0      -0.1  0        0     n/a      release_1_3_rel_3.rst
rg-6        render_top  trial       detail route   n/a    n/a    n/a   0        12    n/a      release_1_3_rel_3.rst
rg-7        render_top  trial       timing only    +13.0  0      +10.1 0        0     n/a      release_1_3_rel_3.rst
reh-5       render_top  74add95     sign-off PASS  +13.0  0      +10.1 0        0     10,802   release_1_3_rel_3.rst
rel-3       render_tile 21a4054     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_3_rel_3.rst
rel-3       render_top  21a4054     sign-off PASS  +13.0  0      +10.1 0        0     10,802   release_1_3_rel_3.rst
co-1        render_top  trial       final          -499.6 -4105  +9.3  0        0     n/a      release_1_4_rel_5.rst
co-2        render_top  trial       final          -72.8  -81.7  +9.3  0        0     n/a      release_1_4_rel_5.rst
co-3        render_top  trial       final          +2.6   0      +9.3  0        0     n/a      release_1_4_rel_5.rst
co-4        render_top  trial       final          +2.6   0      +9.3  0        0     n/a      release_1_4_rel_5.rst
co-5        render_top  trial       final          +2.6   0      +9.3  0        0     n/a      release_1_4_rel_5.rst
co-6        render_top  trial       final          +2.6   0      +9.3  0        0     n/a      release_1_4_rel_5.rst
cf-1        render_top  68b97fb     sign-off FAIL, +13.0  0      +10.2 0        0     10,802   release_1_4_rel_5.rst
                                    frozen
rel-4       render_tile 1f40bfc     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_4_rel_5.rst
rel-4       render_top  1f40bfc     sign-off PASS  +13.0  0      +10.2 0        0     10,802   release_1_4_rel_5.rst
rel-5       render_tile afd050c     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_4_rel_5.rst
rel-5       render_top  afd050c     sign-off PASS  +13.0  0      +10.2 0        0     10,802   release_1_4_rel_5.rst
tr-1        render_top  b873e4a     sign-off FAIL  -1.8   -2.5   +5.7  0        n/a   n/a      release_1_5_rel_6.rst
tr-2        render_top  894bd69     sign-off FAIL, +5.0   0      +5.7  0        0     11,204   release_1_5_rel_6.rst
                                    record
reh-6       render_tile a729e7f     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_5_rel_6.rst
reh-6       render_top  a729e7f     sign-off PASS  +5.0   0      +5.7  0        0     11,204   release_1_5_rel_6.rst
rel-6       render_tile 4ee4939     sign-off PASS  +32.9  0      +17.6 0        0     5,075    release_1_5_rel_6.rst
rel-6       render_top  4ee4939     sign-off PASS  +5.0   0      +5.7  0        0     11,204   release_1_5_rel_6.rst
=========== =========== =========== ============== ====== ====== ===== ======== ===== ======== =====================
