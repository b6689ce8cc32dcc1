{
 "changed": [
  {"instance": "r_count[0]$_SDFF_PP0_", "old_instance": "r_count[0]$_SDFFE_PP0P_", "pin": "D"},
  {"instance": "u_gate.u_icg", "old_instance": "u_gate.u_icg", "pin": "ENA"}
 ],
 "roots": [
  {"instance": "r_count[0]$_SDFFE_PP0P_", "pin": "D"},
  {"instance": "u_gate.u_icg", "pin": "ENA"}
 ],
 "leaves": [
  {"kind": "pin", "instance": "r_count[0]$_SDFFE_PP0P_", "pin": "QN"},
  {"kind": "port", "name": "b"},
  {"kind": "port", "name": "c"}
 ],
 "summary": {
  "compared_pins": 9,
  "changed_pins": 2,
  "unchanged_same_structure": 6,
  "matched_by_base_name": 2,
  "cells_by_master": {"AO21x1_ASAP7_75t_L": 1, "INVx1_ASAP7_75t_L": 1, "NAND2x1_ASAP7_75t_L": 1}
 }
}
