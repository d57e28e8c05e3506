# Hand-off views

The small views of `boninite_scb` are kept here, one folder for each sign-off level. `make views`
builds them with the GDS, netlist and SPEF under `build/views/LEVEL/`, `make keep-views` copies
them here, and the sign-off check `rebuilt` compares each copy with the one built (Liberty figures
within 1% or 0.5 ps).

| File | Made by |
|---|---|
| `boninite_scb.lef` | `write_abstract_lef -bloat_occupied_layers` in the final stage, copied from the final database's folder |
| `boninite_scb_SS.lib`, `_TT.lib`, `_FF.lib` | `write_timing_model` in `flow/views.tcl`, one session for each corner with only that corner's Liberty, on the `func` SDC without its driving cells and on the corner's SPEF |
| `boninite_scb_func.sdc`, `_shift.sdc` | `write_sdc` in `flow/views.tcl`, one session for each mode at SS, with the SPEF read before the SDC so that the port budgets take their reference registers on the extracted tree |

The files in `boninite_scb/` were built from the final database of run 35 (RTL of 9078c54, the
flow's first ECO round), which is not signed off.
