Release 1.3 metal-only ECO
==========================

These scripts and patches made release 1.3 as a metal-only revision of release 1.2's layout: the
RTL and bench patches, the spare-cell taps and connections, the ECO routing, the base-equality step
and the revision's sign-off configuration (``signoff/guapore_qec_eco.toml`` with its limits, and the
planted fault ``tests/faults/eco_pending_from_busy.patch``). They run at commit e68df66, where
``Makefile.eco`` is included by the build; the README's Releases table gives the recipe.

The current layout is made on a full mask set from the RTL in ``rtl/``, so neither the build nor CI
of this commit reads any file here, ``Makefile.eco`` included.
