Releases
========

Release 1.0
-----------

Release 1.0 is the block of run 017 (``runs/017-keep-closure.rst``), with the keep sequence for legal overlaps of two
EEWs. ``make signoff`` ran on a clean clone of commit 283078d with an empty build folder and gave SIGNOFF PASS at
both levels. The release commit, RELEASE_COMMIT, differs from it only in documents, the size check's planned figures,
the top's sign-off configuration naming the finished top's folder, and the report targets, none of which is an input
of the layout flow. On that clone and build, brought to the release commit, ``make handoff`` and the release runs of
the sign-off command gave:

.. code-block:: text

   LANE_RELEASE_VERDICT
   TOP_RELEASE_VERDICT

The hand-off folder ``build/handoff`` holds the files below. Its manifest names each with its size and SHA-256, the
commit and the sign-off report it comes from.

.. code-block:: text

   MANIFEST_EXCERPT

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
