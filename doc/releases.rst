Releases
========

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
