# the first flop of each of the top's eight chains, which the ECO's new registers now drive
set chain_heads {
  g_feed\[0\].u_feed.bist_fail_q\[4\]$_DFF_P_
  u_ntf_merge.g_slice\[2\].u_skid.head_data_q\[12\]$_DFFE_PP_
  u_steer.slice_data\[112\]$_DFFE_PP_
  u_bist_ctrl.slice_fail_q\[15\]$_DFF_P_
  u_ntf_merge.g_half\[1\].u_skid.skid_data_q\[16\]$_DFFE_PP_
  u_ntf_merge.g_slice\[4\].u_skid.head_data_q\[5\]$_DFFE_PP_
  u_steer.slice_data\[279\]$_DFFE_PP_
  u_bist_ctrl.slice_fail_q\[72\]$_DFF_P_
}
set chain_head_inputs [get_pins [lmap head $chain_heads {string cat $head /SI}]]
