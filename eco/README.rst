.. ===========================================================================
.. README.rst : metal-only change of release 1.3
.. ===========================================================================

========================================
Hapuku-TRSV revision 1.3 change
========================================

This folder holds the scripts and patches of release 1.3, the metal-only
change of release 1.2 that added the ``reuse_off`` bit (run record
Release 1.3). Since release 1.4 the RTL in rtl/ carries that function and
every release is a new layout, so the files here are outside the build and
CI: neither the Makefile nor ``make ci`` reads them.

They run at the commit of release 1.3, df7828c, where ``make signoff``
rebuilds release 1.2 and then the change on it with eco/eco.mk, and with
the sign-off configuration that signoff/ held there (copied here to
eco/signoff/). ``make eco-count``, the spare-cell and touched-net study of
eco/count.tcl, runs at commit cbd16a0.
