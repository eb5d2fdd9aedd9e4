# guides_cover

Written for this project as a bad input to the test of `held_route::guides_cover`
(`flow/scripts/guides_cover_selftest.tcl`, `make eco-guides-selftest`): two
inverters 7 um apart on one net, `mid`. Guides that reach only the first
inverter's pin must count as missing a pin; guides that reach both must not.
