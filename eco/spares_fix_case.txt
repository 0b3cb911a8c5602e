# Spare fix connections on revision 1.2's netlist: direction, port of eco/spares_fix_case.sv, existing net, its driver pin
# Written by hand from a trace of the write path in the hand-off netlist. make spares-fix-case checks every
# name against 8_geometry.odb and simulates the netlist with these connections.
# An output port takes over the listed loads of its net, and the net keeps its driver and its other loads.
# strobe0_load keeps _065316_/A, the FRAME_START decode that makes start_load, to avoid a loop through the fix,
# and _065549_/A, the mbist_req decode, which no error concerns.
input  strobe0_load           _000461_  _065201_/Y
input  size_select            _000490_  _065230_/Y
input  start_terms[0]         _000561_  _065314_/Y
input  start_terms[1]         _000562_  _065315_/Y
input  start_terms[2]         _000518_  _065262_/Y
input  start_load             _000563_  _065316_/Y
input  height_load            _000528_  _065274_/Y
input  height_top_load        _000715_  _065557_/Y
input  address_listed         _000737_  _065589_/Y
input  data_low_n[0]          _000522_  _065267_/Y
input  data_low_n[1]          _000516_  _065260_/Y
input  data_low_n[2]          _000509_  _065252_/Y
input  data_low_n[3]          _000503_  _065245_/Y
input  data_low_n[4]          _000497_  _065238_/Y
input  data_low_n[5]          _000454_  _065194_/Y
input  data_6                 _000723_  _065566_/Y
input  data_17_19_n[0]        _000556_  _065307_/Y
input  data_17_19_n[1]        _000551_  _065301_/Y
input  data_17_19_n[2]        _000546_  _065295_/Y
input  data_24_n              _000719_  _065561_/Y
input  data_held              _000531_  _065277_/Y
input  port_data_n[0]         _000215_  u_axil_regs.w_port_data\[16\]$_DFF_P_/QN
input  port_data_n[1]         _000211_  u_axil_regs.w_port_data\[20\]$_DFF_P_/QN
input  port_data_n[2]         _000210_  u_axil_regs.w_port_data\[21\]$_DFF_P_/QN
input  port_data_n[3]         _000209_  u_axil_regs.w_port_data\[22\]$_DFF_P_/QN
input  port_data_n[4]         _000208_  u_axil_regs.w_port_data\[23\]$_DFF_P_/QN
input  entry_data_n[0]        _000559_  _065311_/Y
input  entry_data_n[1]        _000541_  _065289_/Y
input  entry_data_n[2]        _000538_  _065285_/Y
input  entry_data_n[3]        _000535_  _065281_/Y
input  entry_data_n[4]        _000764_  _065633_/Y
input  width_n[0]             _000153_  u_axil_regs.cfg\[15\]$_SDFFE_PP0P_/QN
input  width_n[1]             _000154_  u_axil_regs.cfg\[16\]$_SDFFE_PP0P_/QN
input  width_n[2]             _000155_  u_axil_regs.cfg\[17\]$_SDFFE_PP1P_/QN
input  width_n[3]             _000156_  u_axil_regs.cfg\[18\]$_SDFFE_PP1P_/QN
input  width_n[4]             _000157_  u_axil_regs.cfg\[19\]$_SDFFE_PP1P_/QN
input  width_n[5]             _000158_  u_axil_regs.cfg\[20\]$_SDFFE_PP1P_/QN
input  width_n[6]             _000055_  u_axil_regs.cfg\[21\]$_SDFFE_PP0P_/QN
input  height_n[0]            _000146_  u_axil_regs.cfg\[6\]$_SDFFE_PP0P_/QN
input  height_n[1]            _000147_  u_axil_regs.cfg\[7\]$_SDFFE_PP1P_/QN
input  height_n[2]            _000148_  u_axil_regs.cfg\[8\]$_SDFFE_PP1P_/QN
input  height_n[3]            _000149_  u_axil_regs.cfg\[9\]$_SDFFE_PP1P_/QN
input  height_n[4]            _000150_  u_axil_regs.cfg\[10\]$_SDFFE_PP0P_/QN
input  height_n[5]            _000151_  u_axil_regs.cfg\[11\]$_SDFFE_PP0P_/QN
input  height_n[6]            _000152_  u_axil_regs.cfg\[12\]$_SDFFE_PP0P_/QN
input  height_n[7]            _000032_  u_axil_regs.cfg\[13\]$_SDFFE_PP0P_/QN
input  height_n[8]            _000056_  u_axil_regs.cfg\[14\]$_SDFFE_PP1P_/QN
input  start_row_tap[0]       net1474   rebuffer1474/Y
input  start_row_tap[1]       net1475   rebuffer1475/Y
input  start_row_tap[2]       net1643   rebuffer1643/Y
input  start_row_tap[3]       eco_geometry_isolation_net_71 eco_geometry_isolation_71/Y
input  start_row_tap[4]       net1642   rebuffer1642/Y
input  start_row_tap[5]       net1632   rebuffer1632/Y
output strobe0_load_gated     _000461_  _065201_/Y  _065231_/A _065233_/A1 _065241_/A1 _065248_/A1 _065255_/A1 _065263_/A1 _065269_/A1 _065567_/A1
output start_load_gated       _000563_  _065316_/Y  _065317_/A _065324_/B _065550_/B
output height_load_gated      _000528_  _065274_/Y  _065275_/A _065298_/B _065304_/B
output height_top_load_gated  _000715_  _065557_/Y  _065558_/B _065562_/A
output address_listed_gated   _000737_  _065589_/Y  _065590_/C _065592_/C
