CI after the release (ci-lanes-4 and ci-lanes-5)
================================================

CI (``.ci/run``) from a clean worktree with an empty HOME and build folder,
at the first commit after release 1.0 and again after its fix.

ci-lanes-4, commit 77b7550
--------------------------

It failed after 816 s, in the flow lane's early sign-off of the placed tile:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 45 s
           fail reasons: 2 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/caprx_tile/func.sdc:9, set_case_analysis at constraints/caprx_tile/shift.sdc:9
   SIGNOFF FAIL caprx_tile (not signed off): 3 passed; failed: exceptions; ...

Commit 025d443 had shortened the comments of the constraint files to the
style rules, and cut the sentence above each ``scan_en`` case analysis to a
two-word label. Sign-off counts a case analysis as an exception that needs
a written reason of three words or more. The same cut in the top's func and
shift files would have failed the top's run in the same way. The release
commit 3bb1b44 is not affected, since it predates the edit.

Fix, commit e788ee1: the four reasons are restored as they were at
3bb1b44. The only change to the constraints since the release is the
corrected bound in the comment of the top's shift-mode crossings.

ci-lanes-5, commit e788ee1
--------------------------

It passed in 770 s, with every lane's checks passing (the early runs of
both levels give SIGNOFF PARTIAL, as ``--early`` does).
