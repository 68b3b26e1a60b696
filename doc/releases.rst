Releases
========

Release 2.2
-----------

Release 2.2 is release 2.1 with two register fields, ``STATUS.STALLED`` and ``ID.REVISION`` (``doc/interface.rst``),
made as a metal-only change of 2.1's routed top (run 033, ``runs/033-release-2.2.rst``). Nine spare cells of the top
are connected by the change list ``flow/settings/vls_top_changes.txt``; no cell was added, removed, resized or moved,
the lane is 2.1's byte for byte, and every cycle count, port, pin and the outline are 2.1's at both grades. ``make
signoff`` ran on a clean clone of commit 9e12437 with an empty build folder, brought to c46f384 for the lane's frozen
start, and recorded all four configurations;
on the same build, with those figures, the release runs of the sign-off command gave
(``runs/excerpts/033_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release --out build/signoff-release/vls_lane
   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_lane_1ghz.toml --release --out build/signoff-release/vls_lane_1ghz
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run build/backend-top/vls_top.toml --release --out build/signoff-release/vls_top
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults
   $ signoff run build/backend-top/vls_top_1ghz.toml --release --out build/signoff-release/vls_top_1ghz
   SIGNOFF PASS vls_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check of the top's release runs compares the finished top with release 2.1's routed DEF, rebuilt from its
commit by ``make release-2.1`` (run 032): the same cells in the same places, fill included (``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0), with 0 changes in the ports, pin shapes, pin order and
outline; the router rerouted 617 nets, the touched ones and neighbours that it moved. The lane's compares its
netlist with 2.1's, since the check refuses a start DEF equal to the final one; ``make check-lane-2.1`` finds the
lane's hand-off files equal to 2.1's manifest, the GDS apart from its write dates.

``make handoff`` then ran on the same build at d6d33de, the commit that records run 033's figures, and wrote the
manifest (SHA-256 1b37f98e34baf8eaa84049af96e7e06084f9efebc0b7514cb5049407e6e7aa55), which names that commit, all
four sign-off reports of run 033 with their verdicts, and the passing abstract check.

Run 034 (``runs/034-clean-signoff.rst``) ran ``make signoff`` once on a clean clone of cc2f324, whose design, flow,
constraint and configuration files are those of c4ce4c4, with an empty build folder and ``--record``: it exited 0
with SIGNOFF PASS for all four configurations and wrote the same figures, and the four release runs on its build
passed. Its hand-off equals the manifest above in 35 of 38 files; the three GDS differ in their checksums (each
carries its write date) and were not compared further.

Against the 2.1 manifest, 24 of its 38 files are equal (``runs/excerpts/033_handoff.txt``): every SDC, both LEFs,
and every file of the lane but its spare list, the GDS apart from its write dates. The 14 that differ are the top's GDS and its GDS with
the lane by reference (the change's wires and vias), its netlist and supply netlist (the 33 pins), its SPEF at three
corners (the rerouted nets), its three Liberty views (clock-to-output arcs of ``result_valid`` and ``instr_ready``,
within 2% of 2.1's), its list of scan chains and scan order (chain 16 holds the spare flop), and both spare lists,
which gain a column for use and one for the RTL line served (the top's marks its 9 used spares). The manifest's
listing:

.. code-block:: text

   Files (bytes, SHA-256, file, source)
           420 34357a5e5dfc1061a6c906d52bf1c49e276d127bc0aee9c027777933ae1b6318 constraints/derates.sdc constraints/derates.sdc
          1249 d6f60a3db100447a3d1a18000e9968fe78fced7db97c28ecc798d8a0cfae1745 constraints/vls_lane.func.sdc constraints/vls_lane.func.sdc
           822 2692ad46d5a518a4c4e398385029942e2102035ecb997a0e7d8a567679416274 constraints/vls_lane.shift.sdc constraints/vls_lane.shift.sdc
          1207 364921d08584527de256f25b321daf2c76c9482c83d2b347fba9eac9b09ea6f1 constraints/vls_lane.views.sdc build/backend-lane/views.sdc
          1272 3e3c5b409697fdd9fedc2c2c9ee0bfe4511895e7ad6ef303ee9e9ed370a06986 constraints/vls_lane_1ghz.func.sdc constraints/vls_lane_1ghz.func.sdc
          1733 c2fbddc0daa9d8d99b3b643abe7d554ebb9f28733bcb84bb0ef6d7f46323ffde constraints/vls_top.func.sdc constraints/vls_top.func.sdc
          2937 8af13d353d9c1eae188b8c0754ecb68d19ffb31d78d5154611db5a3f1d650ed1 constraints/vls_top.integration.sdc constraints/vls_top.integration.sdc
           802 2e0c09c7e4688fadb6fbebc562e1dff08500a238900d516fd9d77f33fe7b89fd constraints/vls_top.shift.sdc constraints/vls_top.shift.sdc
          1668 c2c6a3392f5705768134840e0d43c3a48840148cea08c70488194d17f1fbe6bf constraints/vls_top.views.sdc build/backend-top/views.sdc
          1733 e8bff78b75f85546b395a4c25a4c698f1281f50624e0c5c84845eba110267de6 constraints/vls_top_1ghz.func.sdc constraints/vls_top_1ghz.func.sdc
          2954 f19e8c9a8c6f0341ba7d49a56402117ef3c37c5513e17f95402114920fe40889 constraints/vls_top_1ghz.integration.sdc constraints/vls_top_1ghz.integration.sdc
      49386536 d6f48e65157da930f1e9608900e0b77938d55e0f7680fbd20169915e0243b4d0 vls_lane/vls_lane.gds build/backend-lane/final.gds
         68050 6cb08f7ca6879d7ebb0f8c7653b7e90218bdbfc6f53d15bdeffd9f22df38cd93 vls_lane/vls_lane.lef build/backend-lane/abstract/vls_lane.lef
           222 68efe202af9331b69f01be87d2b71d2f7757d1315c4aaf7dfee20a24d4092a36 vls_lane/vls_lane.scan_chains.csv build/backend-lane/scan_chains_final.txt
        379856 35d12a4714339d22cc8acf40616890fccca2c75ca635628ff73619a5c750d279 vls_lane/vls_lane.scan_order.csv build/backend-lane/scan_chains_final.txt
         12495 22cb99f787460bf8a586a377690104323e52642c3d62c4bf8e813c9fae2a8daf vls_lane/vls_lane.spares.csv build/backend-lane/final.def
       7032300 2174f7f25f3342a72baa7f882aba64e5a9ccda76c3eeca2a0605ce61e463e1d5 vls_lane/vls_lane.v build/backend-lane/final.v
       1229481 7bfe727377aa079ba7ef2c4486c24d65430c33679fbe5045de769cb7e06dcec0 vls_lane/vls_lane_FF.lib build/backend-lane/abstract/vls_lane_FF.lib
      38357365 08f1931f4d30fe34f54f0cc93294c854ff9df85250b27d6da4fa09d5e55cffe8 vls_lane/vls_lane_FF.spef build/backend-lane/final_FF.spef
       1162479 a173a9cd51a44529d12bfdbccf933b04b3332d3416bed9cb88becf6835dc4415 vls_lane/vls_lane_SS.lib build/backend-lane/abstract/vls_lane_SS.lib
      38357316 fdce1f0b9e27c00fec0a01da486e1402e3d2bb28cc4fedf8a60627b037e4c938 vls_lane/vls_lane_SS.spef build/backend-lane/final_SS.spef
       1236624 05e8679ec161bfbcbd12e8db16c32b65be69ad6648ab47b4140068c8df811c91 vls_lane/vls_lane_TT.lib build/backend-lane/abstract/vls_lane_TT.lib
      38357365 d298c21c7403fe6a562047d0f20753ace45991dd346bbc641a459ae09ee647d0 vls_lane/vls_lane_TT.spef build/backend-lane/final_TT.spef
       9856308 e37e0ce5dca9abaf5623f0516ae10ea4a77c41ca3ddce11b1dc55f11798f9022 vls_lane/vls_lane_pg.v build/backend-lane/final_pg.v
     136935250 9ec1ead9e044e0aee13986a4c61c4c1d00b0c43529fb65e6cbc0a92155793a1a vls_top/vls_top.gds build/backend-top/final.gds
        131176 88ea0f01777ba4ad502a552dd5f9d6b44b6d7a37a584103eb81027b0f312fa07 vls_top/vls_top.lef build/backend-top/abstract/vls_top.lef
          1312 9a7b734d7a29cf260c566f5e7f673849fc10f0f54e0a738d8cb46a5407f1fca0 vls_top/vls_top.scan_chains.csv build/backend-top/scan_chains_change.txt
       2286340 384306e8d49520b70aaf02fd42d3c3c252d0d184bc44f3c63314afac05cdedbf vls_top/vls_top.scan_order.csv build/backend-top/scan_chains_change.txt
         62975 3e351838bf624443c758f579c36c9afd4d6564e71cff4571a08ef63959f30f93 vls_top/vls_top.spares.csv build/backend-top/final.def
      15983695 11f04edfad3cfc4b65cad93efe5711f193cd3957f1212f465084401e929c656d vls_top/vls_top.v build/backend-top/final.v
       2187141 d4360015040166c33e69df95c4abb40ae96e22dcf578501c50b00b2ffd19a22b vls_top/vls_top_FF.lib build/backend-top/abstract/vls_top_FF.lib
      83376455 80936e824cb6c44740f517bccccb981225df891cf4a96cc3e82845d611567223 vls_top/vls_top_FF.spef build/backend-top/final_FF.spef
       2211111 e31375fa235128d9230a09e9550ca388cf6160f2f9ec8a129a356146cb22166a vls_top/vls_top_SS.lib build/backend-top/abstract/vls_top_SS.lib
      83376404 4fa123c3f6e47ec3df9ca126b537ea7c57b9f5924aa3921de972c4a084ed9022 vls_top/vls_top_SS.spef build/backend-top/final_SS.spef
       2179465 9bad45b1fd211e6a0b579b2f419963461c973bdcf60eca0f5eb5643deeb09dcc vls_top/vls_top_TT.lib build/backend-top/abstract/vls_top_TT.lib
      83376460 fcfab5fee9e146e896da3b8d281debe67f51851391f09d030026c2ac239718b5 vls_top/vls_top_TT.spef build/backend-top/final_TT.spef
      89325362 2d5a2f1f957891a2046885b1ea03bfb0c10aae97d463f2f4154b8ba7f481e852 vls_top/vls_top_lane_ref.gds build/backend-top/final_lane_ref.gds
      23775061 540aa68b6ee057f282b457be3eb0c8bfbbd0bfdcba7862570bd1a4dc67445b58 vls_top/vls_top_pg.v build/backend-top/final_pg.v

Open at this release, each with its reason:

- The lane's frozen check holds its netlist to 2.1's, and its base layers are held by ``make check-lane-2.1`` rather
  than by the sign-off command, which refuses a start DEF equal to the final one.
- At 1 GHz the dispatcher's records and the lanes' execute stage have 16 to 18 ps on their worst paths, too little
  for an added spare gate with 30 um of wire (``doc/plan.rst``, "Timing room").
- Two mutants at the lane and three at the top survive, as in release 2.1 (``doc/verification.rst``).
- The spill register's order by lane is proved safe under the plan's delivery rule D1 to D6 (run 028); with free
  gaps (D1 to D5) a trace reaches both departures, a listed miss that no credit limit drives.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells at both levels, for fixes of a few gates in the metal layers alone (run
030, ``runs/030-release-2.1.rst``, and run 031, ``runs/031-release-2.1-signoff.rst``). Each lane holds 12 islands
and the top 60, each of 13 cells (two tie-low cells, ten LVT gates among them stronger inverter, NAND2 and buffer
drives, and one scan flop), 1,404 spare cells in all, 0.91% of the block's logic cells (``doc/plan.rst``, "Spare
cells"). Both levels were built again from synthesis with release 2.0's synthesis settings, floorplan and pin
scripts and the islands fixed before placement. No RTL changed, and every cycle count is release 2.0's. Either grade
is a drop-in for release 2.0. ``make signoff`` ran on a clean clone of commit 8f64910 with an empty build
folder and recorded all four configurations (committed as 270586f); on the same build, with those figures, the
release runs of the sign-off command gave (``runs/excerpts/031_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release --out build/signoff-release/vls_lane
   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_lane_1ghz.toml --release --out build/signoff-release/vls_lane_1ghz
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run build/backend-top/vls_top.toml --release --out build/signoff-release/vls_top
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults
   $ signoff run build/backend-top/vls_top_1ghz.toml --release --out build/signoff-release/vls_top_1ghz
   SIGNOFF PASS vls_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The top's runs take the copies of the configurations that ``make signoff-top`` writes into the top's build folder.
The frozen check of every release run finds 0 changes in the ports, pin shapes, pin order and outline against
release 2.0's routed DEF at both levels, as ``make release-2.0`` rebuilds it (run 029).

``make handoff`` then ran on the same build at 270586f and wrote the manifest (SHA-256
3d67e94c676a115c11da2419775473ad248b5beb17719170d596487d9c9ccaea), which
names that commit, all four sign-off reports of run 031 with their verdicts, and the passing abstract check.

Against the 2.0 manifest, 14 of its 36 files are equal: every SDC of both grades and both levels (the views' SDC
included), the lane's LEF and the top's LEF, and the top's list of scan chains (``runs/excerpts/031_handoff.txt``).
The other 22 differ because both levels were laid out again from synthesis with the islands: the GDS of both levels
and the top's GDS with the lane by reference, the netlists and supply netlists, the Liberty views and SPEF files of
both levels, both scan orders, and the lane's list of chains, whose four chains keep their lengths of 1,737 and
1,738 flops in another order. The manifest adds two files, the spare-cell list of each level. The manifest's listing:

.. code-block:: text

   Files (bytes, SHA-256, file, source)
           420 34357a5e5dfc1061a6c906d52bf1c49e276d127bc0aee9c027777933ae1b6318 constraints/derates.sdc constraints/derates.sdc
          1249 d6f60a3db100447a3d1a18000e9968fe78fced7db97c28ecc798d8a0cfae1745 constraints/vls_lane.func.sdc constraints/vls_lane.func.sdc
           822 2692ad46d5a518a4c4e398385029942e2102035ecb997a0e7d8a567679416274 constraints/vls_lane.shift.sdc constraints/vls_lane.shift.sdc
          1207 364921d08584527de256f25b321daf2c76c9482c83d2b347fba9eac9b09ea6f1 constraints/vls_lane.views.sdc build/backend-lane/views.sdc
          1272 3e3c5b409697fdd9fedc2c2c9ee0bfe4511895e7ad6ef303ee9e9ed370a06986 constraints/vls_lane_1ghz.func.sdc constraints/vls_lane_1ghz.func.sdc
          1733 c2fbddc0daa9d8d99b3b643abe7d554ebb9f28733bcb84bb0ef6d7f46323ffde constraints/vls_top.func.sdc constraints/vls_top.func.sdc
          2937 8af13d353d9c1eae188b8c0754ecb68d19ffb31d78d5154611db5a3f1d650ed1 constraints/vls_top.integration.sdc constraints/vls_top.integration.sdc
           802 2e0c09c7e4688fadb6fbebc562e1dff08500a238900d516fd9d77f33fe7b89fd constraints/vls_top.shift.sdc constraints/vls_top.shift.sdc
          1668 c2c6a3392f5705768134840e0d43c3a48840148cea08c70488194d17f1fbe6bf constraints/vls_top.views.sdc build/backend-top/views.sdc
          1733 e8bff78b75f85546b395a4c25a4c698f1281f50624e0c5c84845eba110267de6 constraints/vls_top_1ghz.func.sdc constraints/vls_top_1ghz.func.sdc
          2954 f19e8c9a8c6f0341ba7d49a56402117ef3c37c5513e17f95402114920fe40889 constraints/vls_top_1ghz.integration.sdc constraints/vls_top_1ghz.integration.sdc
      49386536 02bf3921dc08345e3c836528ed603bab7553c52599086a90c0936f7171970a61 vls_lane/vls_lane.gds build/backend-lane/final.gds
         68050 6cb08f7ca6879d7ebb0f8c7653b7e90218bdbfc6f53d15bdeffd9f22df38cd93 vls_lane/vls_lane.lef build/backend-lane/abstract/vls_lane.lef
           222 68efe202af9331b69f01be87d2b71d2f7757d1315c4aaf7dfee20a24d4092a36 vls_lane/vls_lane.scan_chains.csv build/backend-lane/scan_chains_final.txt
        379856 35d12a4714339d22cc8acf40616890fccca2c75ca635628ff73619a5c750d279 vls_lane/vls_lane.scan_order.csv build/backend-lane/scan_chains_final.txt
         11859 64cd2f913e26303d9d4451681509fd46ef0d75b814a6b5472fadd7abd0ce4279 vls_lane/vls_lane.spares.csv build/backend-lane/final.def
       7032300 2174f7f25f3342a72baa7f882aba64e5a9ccda76c3eeca2a0605ce61e463e1d5 vls_lane/vls_lane.v build/backend-lane/final.v
       1229481 7bfe727377aa079ba7ef2c4486c24d65430c33679fbe5045de769cb7e06dcec0 vls_lane/vls_lane_FF.lib build/backend-lane/abstract/vls_lane_FF.lib
      38357365 08f1931f4d30fe34f54f0cc93294c854ff9df85250b27d6da4fa09d5e55cffe8 vls_lane/vls_lane_FF.spef build/backend-lane/final_FF.spef
       1162479 a173a9cd51a44529d12bfdbccf933b04b3332d3416bed9cb88becf6835dc4415 vls_lane/vls_lane_SS.lib build/backend-lane/abstract/vls_lane_SS.lib
      38357316 fdce1f0b9e27c00fec0a01da486e1402e3d2bb28cc4fedf8a60627b037e4c938 vls_lane/vls_lane_SS.spef build/backend-lane/final_SS.spef
       1236624 05e8679ec161bfbcbd12e8db16c32b65be69ad6648ab47b4140068c8df811c91 vls_lane/vls_lane_TT.lib build/backend-lane/abstract/vls_lane_TT.lib
      38357365 d298c21c7403fe6a562047d0f20753ace45991dd346bbc641a459ae09ee647d0 vls_lane/vls_lane_TT.spef build/backend-lane/final_TT.spef
       9856308 e37e0ce5dca9abaf5623f0516ae10ea4a77c41ca3ddce11b1dc55f11798f9022 vls_lane/vls_lane_pg.v build/backend-lane/final_pg.v
     136860300 a4bc734a669d2821b369b34c9167d7df6ed53045b51627eeac4209191e65fb63 vls_top/vls_top.gds build/backend-top/final.gds
        131176 88ea0f01777ba4ad502a552dd5f9d6b44b6d7a37a584103eb81027b0f312fa07 vls_top/vls_top.lef build/backend-top/abstract/vls_top.lef
          1312 18f2a9d8fa5d8d56ee0b71c97117f80ac30b36e7c61daacaa48b1feca18caa82 vls_top/vls_top.scan_chains.csv build/backend-top/scan_chains_final.txt
       2286307 1979c7f243883ed7250429f4f5ca5b9db7106937b9aeae3f0d52114006f283bc vls_top/vls_top.scan_order.csv build/backend-top/scan_chains_final.txt
         59591 dce5e6ba2c95edae20652950b5d283fe420d70e41f009013b59ba08b6e226095 vls_top/vls_top.spares.csv build/backend-top/final.def
      15983446 63a7e7fd62e12f23764e73ee1036e32901ee2cff6c24ef4cdbaddaa4ffadcc88 vls_top/vls_top.v build/backend-top/final.v
       2187094 b3293b54d9e55511c0efd32d4ebbc6f1308d05e73543fbce1899b4805e05d6cd vls_top/vls_top_FF.lib build/backend-top/abstract/vls_top_FF.lib
      83329486 830c6379c22039728b087269c636d2ae04ee0496d7a58f1141e382285fb0237d vls_top/vls_top_FF.spef build/backend-top/final_FF.spef
       2211256 3fd0b8296d49bce73ae1bfc8dc0907bac8e64d6c29aefcf60de760dc3ebbcde6 vls_top/vls_top_SS.lib build/backend-top/abstract/vls_top_SS.lib
      83329434 563026a3dd9a21c9f728e2148728192d59ba12f0cc4e59c9862d10319e97a3ca vls_top/vls_top_SS.spef build/backend-top/final_SS.spef
       2179477 c63466cc4e1e1008f55e6612b83288f98fbdaca07c219ef45c9d38fb3f3e9e05 vls_top/vls_top_TT.lib build/backend-top/abstract/vls_top_TT.lib
      83329491 16ee96854ff4f781a7c11cacc2cb0fd6a5108abd3937e39b226b1dafe84d50f7 vls_top/vls_top_TT.spef build/backend-top/final_TT.spef
      89250412 b09c50bc88ac56fdea6c2da0967f7a74b579a383a37490d87e6b6bfcb86136c9 vls_top/vls_top_lane_ref.gds build/backend-top/final_lane_ref.gds
      23774812 59016320cdb5e0a15f6cba24244a020b237352578fc1b93e91ccc6c1cd00bc98 vls_top/vls_top_pg.v build/backend-top/final_pg.v

Open at this release, each with its reason:

- No metal-only change has been made yet; the ECO flow of the plan has not been run.
- At 1 GHz the dispatcher's records and the lanes' execute stage have 16 to 18 ps on their worst paths, too little
  for an added spare gate with 30 um of wire (``doc/plan.rst``, "Timing room").
- Two mutants at the lane and three at the top survive, the same as in release 2.0 (``doc/verification.rst``).
- The spill register's order by lane is proved safe under the plan's delivery rule D1 to D6 (run 028); with free
  gaps (D1 to D5) a trace reaches both departures, a listed miss that no credit limit drives.

Release 2.0
-----------

Release 2.0 is the block of run 026 (``runs/026-release-2.0.rst``) in two speed grades from one layout of each level:
850 MHz, signed off as before, and 1 GHz. Both levels were built again from synthesis to the 1 GHz constraints on
release 1.1's floorplan and pin scripts, with the lane's pins put back from release 1.1's routed lane, so either grade
is a drop-in for release 1.1. The sources hold release 1.1's change since run 023, and the top's handshake inputs only
select between counts worked out ahead (run 025); every cycle count is unchanged. ``make signoff`` ran on a clone of
commit 7dd3317, brought to b0a87e2 for the 1 GHz configurations' workload, and recorded all four configurations.
The commits after b0a87e2 change documents, run records and report targets, none of them an input of the layout
flow. On the same clone and build, brought to b215a3b, the release runs of the sign-off command gave
(``runs/excerpts/026_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release
   SIGNOFF PASS vls_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_lane_1ghz.toml --release
   SIGNOFF PASS vls_lane_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   $ signoff run build/backend-top/vls_top.toml --release
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults
   $ signoff run build/backend-top/vls_top_1ghz.toml --release
   SIGNOFF PASS vls_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The top's runs take the copies of the configurations that ``make signoff-top`` writes into the top's build folder.

The frozen check of every release run finds 0 changes in the ports, pin shapes, pin order and outline against
release 1.1's routed DEF at both levels, as ``make release-1.1`` rebuilds it.

``make handoff`` then ran on the same build at b215a3b and wrote the manifest (SHA-256
f5e14e0b32003eff78672728eec0e41518f65f9ae1c23777d169a1a73cd25143), which names that commit, all four sign-off
reports of run 026 with their verdicts, and the passing abstract check.

Against the 1.1 manifest, 9 of its 33 files are equal: the 850 MHz SDCs of both levels, the shift SDCs, the derates,
the top's integration SDC, the lane's LEF and the top's LEF, and the top's list of scan chains
(``runs/excerpts/026_handoff.txt``). The other 24 differ because both levels were laid out again from synthesis:
both GDS of the top and the lane's, the netlists and supply netlists, the Liberty views and SPEF files of both
levels, the scan orders, the lane's list of chains, and the views' SDC of each level, which is now drawn from the
1 GHz one. The manifest adds three files: the 1 GHz SDC of each level and the top's 1 GHz
integration SDC. The manifest's listing:

.. code-block:: text

   Files (bytes, SHA-256, file, source)
           420 34357a5e5dfc1061a6c906d52bf1c49e276d127bc0aee9c027777933ae1b6318 constraints/derates.sdc constraints/derates.sdc
          1249 d6f60a3db100447a3d1a18000e9968fe78fced7db97c28ecc798d8a0cfae1745 constraints/vls_lane.func.sdc constraints/vls_lane.func.sdc
           822 2692ad46d5a518a4c4e398385029942e2102035ecb997a0e7d8a567679416274 constraints/vls_lane.shift.sdc constraints/vls_lane.shift.sdc
          1207 364921d08584527de256f25b321daf2c76c9482c83d2b347fba9eac9b09ea6f1 constraints/vls_lane.views.sdc build/backend-lane/views.sdc
          1272 3e3c5b409697fdd9fedc2c2c9ee0bfe4511895e7ad6ef303ee9e9ed370a06986 constraints/vls_lane_1ghz.func.sdc constraints/vls_lane_1ghz.func.sdc
          1733 c2fbddc0daa9d8d99b3b643abe7d554ebb9f28733bcb84bb0ef6d7f46323ffde constraints/vls_top.func.sdc constraints/vls_top.func.sdc
          2937 8af13d353d9c1eae188b8c0754ecb68d19ffb31d78d5154611db5a3f1d650ed1 constraints/vls_top.integration.sdc constraints/vls_top.integration.sdc
           802 2e0c09c7e4688fadb6fbebc562e1dff08500a238900d516fd9d77f33fe7b89fd constraints/vls_top.shift.sdc constraints/vls_top.shift.sdc
          1668 c2c6a3392f5705768134840e0d43c3a48840148cea08c70488194d17f1fbe6bf constraints/vls_top.views.sdc build/backend-top/views.sdc
          1733 e8bff78b75f85546b395a4c25a4c698f1281f50624e0c5c84845eba110267de6 constraints/vls_top_1ghz.func.sdc constraints/vls_top_1ghz.func.sdc
          2954 f19e8c9a8c6f0341ba7d49a56402117ef3c37c5513e17f95402114920fe40889 constraints/vls_top_1ghz.integration.sdc constraints/vls_top_1ghz.integration.sdc
      48738722 2cd6899a878df45e17f7fbbd5b9ea28b892393d37ac55e374307232cb5196d07 vls_lane/vls_lane.gds build/backend-lane/final.gds
         68050 6cb08f7ca6879d7ebb0f8c7653b7e90218bdbfc6f53d15bdeffd9f22df38cd93 vls_lane/vls_lane.lef build/backend-lane/abstract/vls_lane.lef
           222 3ec54ca4ddd053673349659c9e3fc71f2a1026cd3e9b9eb7d7c27fd29bf21330 vls_lane/vls_lane.scan_chains.csv build/backend-lane/scan_chains_final.txt
        379856 ff12fb31f045d08b6511d76be2bd6ace23f825d0ae6bb56babdbfa7c503ec9ea vls_lane/vls_lane.scan_order.csv build/backend-lane/scan_chains_final.txt
       7090449 7082d77d7741b5a3a2b8135d53046b43f25b70cb1f5995a64eaee9769db53b91 vls_lane/vls_lane.v build/backend-lane/final.v
       1244770 a17d4464eb653e6f9e40ab29dd7122de285bf93022f25e48bb430069981ac66a vls_lane/vls_lane_FF.lib build/backend-lane/abstract/vls_lane_FF.lib
      38141229 5f359c0e874bb11b9e7647c24986dc2d591ed92688e355c959e2ea957d7903e8 vls_lane/vls_lane_FF.spef build/backend-lane/final_FF.spef
       1166117 34a01195cbc884eed74420e771b4fcf2008f9d1ba189a86f10da63a7f85e902d vls_lane/vls_lane_SS.lib build/backend-lane/abstract/vls_lane_SS.lib
      38141228 ee34ecac8cdcd55570a325369d1f64df2ec3ff3a2f056e72424727bb32fa7c3c vls_lane/vls_lane_SS.spef build/backend-lane/final_SS.spef
       1194431 97bdc472d6523c730caa3f05061c0640a71437f71a89dc778a4a79b8bef68e2d vls_lane/vls_lane_TT.lib build/backend-lane/abstract/vls_lane_TT.lib
      38141229 6063c0aaf9e553352ad33cdd99a59cac50ee7100988ce74cfe8820a170e7d8a2 vls_lane/vls_lane_TT.spef build/backend-lane/final_TT.spef
       9947481 30bcd371c292b46905b1e21c339e9cf8e9081f4db892c542cbd417a1293eeb0f vls_lane/vls_lane_pg.v build/backend-lane/final_pg.v
     133932922 8ad3018d0d1aea54527e81d8d2f01ff88dc98e67b115fb6a384c42313a21c5aa vls_top/vls_top.gds build/backend-top/final.gds
        131176 88ea0f01777ba4ad502a552dd5f9d6b44b6d7a37a584103eb81027b0f312fa07 vls_top/vls_top.lef build/backend-top/abstract/vls_top.lef
          1312 18f2a9d8fa5d8d56ee0b71c97117f80ac30b36e7c61daacaa48b1feca18caa82 vls_top/vls_top.scan_chains.csv build/backend-top/scan_chains_final.txt
       2286307 6a6b6e198dc01ba4432f65b8692dd5b3c68f8f314923c1c4f9456f7689f57269 vls_top/vls_top.scan_order.csv build/backend-top/scan_chains_final.txt
      15988335 3d0251834c62edc603e0449de169cdb2f52fdaa1aaf0b8f5c1407ea3e3624fdb vls_top/vls_top.v build/backend-top/final.v
       2196581 9c3381b72c8b083185bd13d40c39c755e66760ce62557b592301ca2d3cf0304e vls_top/vls_top_FF.lib build/backend-top/abstract/vls_top_FF.lib
      80522305 444bf77ce960e2f4270d829577c480a5a5991a2989b649c136557787411161ef vls_top/vls_top_FF.spef build/backend-top/final_FF.spef
       2208353 034752bb925f8d1d7724deda7d0473ede07ddce73cb3d3e7ed0bda5641b953f6 vls_top/vls_top_SS.lib build/backend-top/abstract/vls_top_SS.lib
      80522305 17c2bf7784ec4134e4279fc6fb0a1d3f4676b6d3afb23f13e33015a4cb33f3ff vls_top/vls_top_SS.spef build/backend-top/final_SS.spef
       2223523 7407c433a3fc4500828c401799301f37de6718f48cae32a3aa32cf5b19c6e462 vls_top/vls_top_TT.lib build/backend-top/abstract/vls_top_TT.lib
      80522302 1e42dc5c677baa3301386a6a8b643d9042b8e6f0fbafe3175dc477b96c08dd8c vls_top/vls_top_TT.spef build/backend-top/final_TT.spef
      86916620 4b393a48543e356869a2109eaaf81ced151b340d3078aa858655f601ab6a763e vls_top/vls_top_lane_ref.gds build/backend-top/final_lane_ref.gds
      23793801 d8a3b29357c9eced635a2e3f61e27b5e367c9be6d2965cac5aa58d1fffee14c9 vls_top/vls_top_pg.v build/backend-top/final_pg.v


Open at this release, each with its reason:

- The first ``vls_lane_1ghz`` run of ``make signoff`` failed power and drop, because the bench's workload ran the
  clock at 1.176 ns; with the workload at the grade's clock it passed on the same build (run 026). ``make signoff``
  on a clean clone of b215a3b with an empty build folder then passed every step in one call, with the same
  netlists and figures (run 027).
- Two mutants at the lane and three at the top survive, the same as in release 1.1 (``doc/verification.rst``).
- The permute buffer's two spill register cases that depart from the plan stay not proved unreachable; every bench
  run now fails if it reaches one (``sim/vls_permute_checks.sv``).

Release 1.1
-----------

Release 1.1 is the block of run 021 (``runs/021-release-1.1.rst``): release 1.0 with a masked reduction into v0
taken as the standard allows, built as an ECO on release 1.0's outline and pins. The change is
``eco/v0-reduction.patch``, applied by ``make eco-source`` to a copy of the sources, and the top was laid out again
from the copy's synthesis on release 1.0's floorplan and pin scripts; the lane is release 1.0's. ``make signoff`` ran
on a clean clone of commit ae1e35e with an empty build folder and gave SIGNOFF PASS at both levels, with both levels'
figures recorded. The commits from ae1e35e to bec87ac change documents, run records, report targets, the tool notes
and CI's order of the early check, none of them an input of the layout flow. On the same clone and build, brought to
bec87ac, the release runs of the sign-off command gave (``runs/excerpts/021_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release
   SIGNOFF PASS vls_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_top.toml --release
   SIGNOFF PASS vls_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's release run includes ``frozen``, which finds 0 changes in the ports, pin shapes, pin order and outline
against release 1.0's routed top as ``make release-1.0`` rebuilds it. ``make handoff`` then ran on the same build at
bec87ac and wrote the manifest (SHA-256 f608de465407a0e8ebf2776df736b2bdcfe47adfc3b551191d40e606cb44e183), which
names that commit, both sign-off reports of run 021 with their verdicts, and the failing abstract check.

Against the 1.0 manifest, 21 of the 33 files are equal: every constraint file, every lane file but its GDS, the
top's LEF and the top's list of scan chains. The lane's GDS is equal apart from its write dates
(``make compare-lane-1.0``, ``runs/excerpts/021_views.txt``). The other 11 files are the top's two GDS, its two
netlists, its three Liberty views, its three SPEF files and its scan order, which differ because the top was laid
out again from synthesis. The manifest's listing:

.. code-block:: text

   Files (bytes, SHA-256, file, source)
           420 34357a5e5dfc1061a6c906d52bf1c49e276d127bc0aee9c027777933ae1b6318 constraints/derates.sdc constraints/derates.sdc
          1249 d6f60a3db100447a3d1a18000e9968fe78fced7db97c28ecc798d8a0cfae1745 constraints/vls_lane.func.sdc constraints/vls_lane.func.sdc
           822 2692ad46d5a518a4c4e398385029942e2102035ecb997a0e7d8a567679416274 constraints/vls_lane.shift.sdc constraints/vls_lane.shift.sdc
          1184 911a232445a123144650cd2722675eec2a751745ba608781235a6a70dfbcecd9 constraints/vls_lane.views.sdc build/backend-lane/views.sdc
          1733 c2fbddc0daa9d8d99b3b643abe7d554ebb9f28733bcb84bb0ef6d7f46323ffde constraints/vls_top.func.sdc constraints/vls_top.func.sdc
          2937 8af13d353d9c1eae188b8c0754ecb68d19ffb31d78d5154611db5a3f1d650ed1 constraints/vls_top.integration.sdc constraints/vls_top.integration.sdc
           802 2e0c09c7e4688fadb6fbebc562e1dff08500a238900d516fd9d77f33fe7b89fd constraints/vls_top.shift.sdc constraints/vls_top.shift.sdc
          1668 bc43695a42413578a780e75f57556887cee2e30aa2c1ed3bd3585459fb6c8406 constraints/vls_top.views.sdc build/backend-top/views.sdc
      46631486 b1f2bd3cd9cce950ad312d161bc4f29240cbe057ca4bdfd75d0e9c01a6df8c95 vls_lane/vls_lane.gds build/backend-lane/final.gds
         68050 6cb08f7ca6879d7ebb0f8c7653b7e90218bdbfc6f53d15bdeffd9f22df38cd93 vls_lane/vls_lane.lef build/backend-lane/abstract/vls_lane.lef
           222 68efe202af9331b69f01be87d2b71d2f7757d1315c4aaf7dfee20a24d4092a36 vls_lane/vls_lane.scan_chains.csv build/backend-lane/scan_chains_final.txt
        379856 6e08fbed9b249eb13a9e2e2b8d96cda3e34a2c58adc3015436826b263b510530 vls_lane/vls_lane.scan_order.csv build/backend-lane/scan_chains_final.txt
       7245062 a006109fc5c4d66b30630d4c6f1c5bb65686dfba51b0f12a734487f4e754086c vls_lane/vls_lane.v build/backend-lane/final.v
       1243991 06d26aeba5434d7446df64dec5f69a183d3579b6fd20c05e8d4a946175819c99 vls_lane/vls_lane_FF.lib build/backend-lane/abstract/vls_lane_FF.lib
      38156085 cfd34536faa5a998053a70a532f3c5c369967eaa2d0572e75f7bc8c6b3350704 vls_lane/vls_lane_FF.spef build/backend-lane/final_FF.spef
       1191169 fb807f43621eabd2bed793cbc769068688e9381ae23e9f30915470e1d93f8ca9 vls_lane/vls_lane_SS.lib build/backend-lane/abstract/vls_lane_SS.lib
      38156026 fecec94c4524a2d6c2cf0ed91ee5c43c5e1afcbf779586c94c0a207bb8369e1b vls_lane/vls_lane_SS.spef build/backend-lane/final_SS.spef
       1242794 8d9f7f5ae55fdc5d8b09bfd2645a559803d0ffd322b1fe673d812a1da381dea2 vls_lane/vls_lane_TT.lib build/backend-lane/abstract/vls_lane_TT.lib
      38156039 3224ebcd3236648e15c0ea509ddaa6c208f28b11d979926ae184220b2a8334c9 vls_lane/vls_lane_TT.spef build/backend-lane/final_TT.spef
      10239968 9c1ed67721d30301e546d4c4d8c182113c3469cde3346c464abd23843f8cd3bf vls_lane/vls_lane_pg.v build/backend-lane/final_pg.v
     133279262 3e68a0a5511e00e9da1b979fa7685acda448839a54b93ed68fb2ab285adcc3c2 vls_top/vls_top.gds build/backend-top/final.gds
        131176 88ea0f01777ba4ad502a552dd5f9d6b44b6d7a37a584103eb81027b0f312fa07 vls_top/vls_top.lef build/backend-top/abstract/vls_top.lef
          1312 18f2a9d8fa5d8d56ee0b71c97117f80ac30b36e7c61daacaa48b1feca18caa82 vls_top/vls_top.scan_chains.csv build/backend-top/scan_chains_final.txt
       2286031 23e8d5c98a6d47fdb0dcec416c1d191614934c6ad6e2e04f484d4f10f1cb7cf7 vls_top/vls_top.scan_order.csv build/backend-top/scan_chains_final.txt
      15973203 99d3efc3c49950fe1b626db73e6fa05e699f6142dd125d076389c117dc85dbaa vls_top/vls_top.v build/backend-top/final.v
       2173524 b8429ce8452ba3980e9053223a17a273c500444e6d2109303cd3f73a850e6313 vls_top/vls_top_FF.lib build/backend-top/abstract/vls_top_FF.lib
      80001518 25c2f68aaacc68316a97ebadbcd812239e5a9f9981a8afccf35fcbb0a9f7e617 vls_top/vls_top_FF.spef build/backend-top/final_FF.spef
       2225554 6bed1a87b1ad7aadef19b18121ba9c98fca60f0e7b7e565444f48eb33a2fa33b vls_top/vls_top_SS.lib build/backend-top/abstract/vls_top_SS.lib
      80001515 b35afaef01e7c62c6a62ad8ad751507d840384200447214739144270686242ec vls_top/vls_top_SS.spef build/backend-top/final_SS.spef
       2199851 a1984ee8d9f8aef6015dc3703e68c33dfe55f67e6ac1fea08602fb89a4529c63 vls_top/vls_top_TT.lib build/backend-top/abstract/vls_top_TT.lib
      80001518 9de88d89dfbdd20378d8620dbbf733b8ebd80647d765788bfbfae9092d3d4ba8 vls_top/vls_top_TT.spef build/backend-top/final_TT.spef
      88349958 ecc686ddcf5d7d9b9982881adbbc44082efdad244c53a4b17b512dcae393e5f7 vls_top/vls_top_lane_ref.gds build/backend-top/final_lane_ref.gds
      23773797 0002c483249ef92a3720611f546950a4bd54d3d7b4350ba5f73d00f4670802cf vls_top/vls_top_pg.v build/backend-top/final_pg.v

Open at this release, each with its reason:

- ``make check-abstract-top`` fails. The top's views ask less setup than a timing run of the routed top on
  ``result_ready`` (8.7 ps at SS, 4.9 ps at TT, 3.0 ps at FF) and ``instr_valid`` (2.8 ps at FF); hold and every
  clock-to-output arc agree within 2 ps. The paths run through a full adder's arc from carry output to sum output,
  which the writer does not follow. Three attempts are on record: the layout tool's writer and OpenROAD's writer
  (run 016), and the inputs of a gate timed one at a time (run 019), which passed on release 1.0's build.
  ``doc/integration.rst`` gives the chip the margin to add.
- Two mutants at the lane and three at the top survive, the same as in release 1.0 (``doc/verification.rst``).
- Two cases of the permute buffer's spill register in which the RTL departs from the plan (a second word to hold,
  and the order of two waiting words) were never reached in 7,776 runs of the cycle model over every set of credit
  limits (run 020); nothing proves them unreachable.
- The change went in by synthesis and layout of the whole top, not as a patch of the routed top: the new synthesis
  differs from release 1.0's in about 1,600 cells, and a trial patch would have added 624 cells and removed 380
  without a proof (run 021).

Release 1.0
-----------

Release 1.0 is the block of run 017 (``runs/017-keep-closure.rst``), with the keep sequence for legal overlaps of two
EEWs. ``make signoff`` ran on a clean clone of commit 283078d with an empty build folder and gave SIGNOFF PASS at
both levels, with both levels' figures recorded. The release commit is 7054631. It differs from 283078d in documents,
run records, the size check's planned figures, the top's sign-off configuration (which now names the finished top's
own folder, as the copy that ``make signoff`` writes already did), and report targets, none of which is an input of
the layout flow. On the same clone and build, brought to 8aa7d2f, the release runs of the sign-off command gave
(``runs/excerpts/017_release.txt``):

.. code-block:: text

   $ signoff run signoff/vls_lane.toml --release
   SIGNOFF PASS vls_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ signoff run signoff/vls_top.toml --release
   SIGNOFF PASS vls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs include the ``record`` check, which holds the figures to those of ``runs/signoff.csv`` from
``make signoff``. Commits after 8aa7d2f change documents and run records only. ``make handoff`` then ran on the
same build at 7054631 and wrote the manifest (SHA-256 a28578b5b5a68c137df776f50af0b1b1998015e811d9010ffaff722c011469d6),
which names that commit, both sign-off reports of run 017 with their verdicts, and the failing abstract check.

The hand-off folder ``build/handoff`` holds the files below, copied from its manifest: size in bytes, SHA-256, the
name in the folder and the build file it comes from.

.. code-block:: text

   Files (bytes, SHA-256, file, source)
           420 34357a5e5dfc1061a6c906d52bf1c49e276d127bc0aee9c027777933ae1b6318 constraints/derates.sdc constraints/derates.sdc
          1249 d6f60a3db100447a3d1a18000e9968fe78fced7db97c28ecc798d8a0cfae1745 constraints/vls_lane.func.sdc constraints/vls_lane.func.sdc
           822 2692ad46d5a518a4c4e398385029942e2102035ecb997a0e7d8a567679416274 constraints/vls_lane.shift.sdc constraints/vls_lane.shift.sdc
          1184 911a232445a123144650cd2722675eec2a751745ba608781235a6a70dfbcecd9 constraints/vls_lane.views.sdc build/backend-lane/views.sdc
          1733 c2fbddc0daa9d8d99b3b643abe7d554ebb9f28733bcb84bb0ef6d7f46323ffde constraints/vls_top.func.sdc constraints/vls_top.func.sdc
          2937 8af13d353d9c1eae188b8c0754ecb68d19ffb31d78d5154611db5a3f1d650ed1 constraints/vls_top.integration.sdc constraints/vls_top.integration.sdc
           802 2e0c09c7e4688fadb6fbebc562e1dff08500a238900d516fd9d77f33fe7b89fd constraints/vls_top.shift.sdc constraints/vls_top.shift.sdc
          1668 bc43695a42413578a780e75f57556887cee2e30aa2c1ed3bd3585459fb6c8406 constraints/vls_top.views.sdc build/backend-top/views.sdc
      46631486 8bac426eac68c1fec83ff69c404d2ed4cbf931acf0b96f8ecace70b34cd54501 vls_lane/vls_lane.gds build/backend-lane/final.gds
         68050 6cb08f7ca6879d7ebb0f8c7653b7e90218bdbfc6f53d15bdeffd9f22df38cd93 vls_lane/vls_lane.lef build/backend-lane/abstract/vls_lane.lef
           222 68efe202af9331b69f01be87d2b71d2f7757d1315c4aaf7dfee20a24d4092a36 vls_lane/vls_lane.scan_chains.csv build/backend-lane/scan_chains_final.txt
        379856 6e08fbed9b249eb13a9e2e2b8d96cda3e34a2c58adc3015436826b263b510530 vls_lane/vls_lane.scan_order.csv build/backend-lane/scan_chains_final.txt
       7245062 a006109fc5c4d66b30630d4c6f1c5bb65686dfba51b0f12a734487f4e754086c vls_lane/vls_lane.v build/backend-lane/final.v
       1243991 06d26aeba5434d7446df64dec5f69a183d3579b6fd20c05e8d4a946175819c99 vls_lane/vls_lane_FF.lib build/backend-lane/abstract/vls_lane_FF.lib
      38156085 cfd34536faa5a998053a70a532f3c5c369967eaa2d0572e75f7bc8c6b3350704 vls_lane/vls_lane_FF.spef build/backend-lane/final_FF.spef
       1191169 fb807f43621eabd2bed793cbc769068688e9381ae23e9f30915470e1d93f8ca9 vls_lane/vls_lane_SS.lib build/backend-lane/abstract/vls_lane_SS.lib
      38156026 fecec94c4524a2d6c2cf0ed91ee5c43c5e1afcbf779586c94c0a207bb8369e1b vls_lane/vls_lane_SS.spef build/backend-lane/final_SS.spef
       1242794 8d9f7f5ae55fdc5d8b09bfd2645a559803d0ffd322b1fe673d812a1da381dea2 vls_lane/vls_lane_TT.lib build/backend-lane/abstract/vls_lane_TT.lib
      38156039 3224ebcd3236648e15c0ea509ddaa6c208f28b11d979926ae184220b2a8334c9 vls_lane/vls_lane_TT.spef build/backend-lane/final_TT.spef
      10239968 9c1ed67721d30301e546d4c4d8c182113c3469cde3346c464abd23843f8cd3bf vls_lane/vls_lane_pg.v build/backend-lane/final_pg.v
     133763462 474dffea9d56abcd7f9ea8eda2b1158f9e03e2531aaee09f05d6e5b847f84469 vls_top/vls_top.gds build/backend-top/final.gds
        131176 88ea0f01777ba4ad502a552dd5f9d6b44b6d7a37a584103eb81027b0f312fa07 vls_top/vls_top.lef build/backend-top/abstract/vls_top.lef
          1312 18f2a9d8fa5d8d56ee0b71c97117f80ac30b36e7c61daacaa48b1feca18caa82 vls_top/vls_top.scan_chains.csv build/backend-top/scan_chains_final.txt
       2286031 1cd9b0dfec889c9ea19c601fe763a4d00a98e8460b3f6bf57e658f833772897d vls_top/vls_top.scan_order.csv build/backend-top/scan_chains_final.txt
      16019269 c147b0dc41902ff313dc48b5f23cfbea2e7505b48a7681e2ea2ed2df22de1f0b vls_top/vls_top.v build/backend-top/final.v
       2258398 37108dad8d6b1dfc4f4c0e8f5b1ce657dc01a4596d1bfb19529f8e68fa0d3ac0 vls_top/vls_top_FF.lib build/backend-top/abstract/vls_top_FF.lib
      78877292 8415accb9f6317cccee6915614e9018d4a8daccce1beb0076eb8949683370ac6 vls_top/vls_top_FF.spef build/backend-top/final_FF.spef
       2310969 f6be47e1ae7961eba6ca5d4c033bb23f604adfff223f6c5482094cdf604c0b9d vls_top/vls_top_SS.lib build/backend-top/abstract/vls_top_SS.lib
      78877242 858fd3e18387e4aca25175b5977161836e74b3e7b5303b51bbb38a32a7215ed8 vls_top/vls_top_SS.spef build/backend-top/final_SS.spef
       2299623 46ea9055a1ca834ab40226712ad9d4cc6d5c9a7ab9a7010bba37f9f1b967b5c1 vls_top/vls_top_TT.lib build/backend-top/abstract/vls_top_TT.lib
      78877299 5aa60585d503d5304caab71a5313eed08073b8c4d668e450899cac567ecd178e vls_top/vls_top_TT.spef build/backend-top/final_TT.spef
      88768724 690559c123f0d419d897b01f2fbad571709bf735ce66c78bdf22a0d1db67607c vls_top/vls_top_lane_ref.gds build/backend-top/final_lane_ref.gds
      23850703 e8cbe1086e155834bf729e97cb458a58ecedd085fc267bbdf4dc441a5b726809 vls_top/vls_top_pg.v build/backend-top/final_pg.v

Open at this release, each with its reason:

- The top's Liberty views ask more than a timing run of the routed top on 9 arcs of valid and ready inputs over the
  three corners (5 setup arcs by up to 9.8 ps, 4 hold arcs by up to 8.0 ps), always on the safe side, so
  ``make check-abstract-top`` fails. The layout tool's delay calculation on the high-fanout nets behind these inputs
  gives the difference, and OpenROAD's own view writer was further off (run 016).
- A masked reduction into v0, which the standard allows, is dropped with ``STATUS.ILLEGAL`` (``doc/interface.rst``).
- Two mutants at the lane and three at the top survive, each explained in ``doc/verification.rst``; the lane queue's
  allocation strobe was neither reached by a kernel nor proved equal.
- The permute buffer's spill register, used only when lanes run at unequal credit limits, is not reached by any
  generated case (design review R21).
