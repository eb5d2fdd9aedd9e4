# guides_cover

Written for this project as inputs to the tests of `held_route.tcl`
(`flow/scripts/guides_cover_selftest.tcl`, `make eco-guides-selftest`):

- `two_inverters.def`: two inverters 7 um apart on one net, `mid`, and a
  third cell whose name carries escaped brackets, as the ECO's new registers
  do (`eco_reg\[3\]$_DFF_P_`). Guides that reach only the first inverter's
  pin must count as missing a pin; guides that reach both must not.
- `eco_cells_escaped.txt`: an ECO record that lists that third cell as added;
  `held_route::eco_cells` must find it.
- `eco_cells_missing.txt`: a record that lists a cell the design lacks;
  `held_route::eco_cells` must stop.
