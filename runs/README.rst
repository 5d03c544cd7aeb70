..
   ---------------------------------------------------------------------------
   README.rst    Run table of the block
   ---------------------------------------------------------------------------

=====================
Quillwort-VTU runs
=====================

Each row is one run that reached the stage named. Slack figures are at the
SS corner in mode ``func``, in ps. Area is the standard-cell area without
macros, in um2. A record of each run that decided something stands beside
this table, named by its run number.

=====  ==========  =======  ======================  ========  ========  ======  ==========  =====  =======  ========================================
Run    Commit      LANES    Stage reached           WNS       TNS       Hold    Overflow    DRC    Area     Note
=====  ==========  =======  ======================  ========  ========  ======  ==========  =====  =======  ========================================
r01    0cb5672     8-12     Synthesis               +14       0         n/a     n/a         n/a    7,170    Lane-count trial, see r01.rst
=====  ==========  =======  ======================  ========  ========  ======  ==========  =====  =======  ========================================
