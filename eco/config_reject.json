{
  "module": "eco/config_reject.v",
  "expect": [
    "reg:u_in.config_count_q*",
    "reg:u_in.config_q*",
    "reg:u_in.config_tag_q*",
    "reg:u_in.drop_count_q*"
  ],
  "taps": {
    "data[0]": "port('s_axis_tdata[0]')",
    "data[1]": "port('s_axis_tdata[1]')",
    "data[2]": "port('s_axis_tdata[2]')",
    "data[3]": "port('s_axis_tdata[3]')",
    "data[4]": "port('s_axis_tdata[4]')",
    "data[5]": "port('s_axis_tdata[5]')",
    "data[6]": "port('s_axis_tdata[6]')",
    "data[7]": "port('s_axis_tdata[7]')",
    "data[8]": "port('s_axis_tdata[8]')",
    "data[9]": "port('s_axis_tdata[9]')",
    "data[10]": "port('s_axis_tdata[10]')",
    "data[11]": "port('s_axis_tdata[11]')",
    "data[12]": "port('s_axis_tdata[12]')",
    "data[13]": "port('s_axis_tdata[13]')",
    "data[14]": "port('s_axis_tdata[14]')",
    "data[15]": "port('s_axis_tdata[15]')",
    "load_0": "reg('u_in.s_axis_tready$_SDFF_PP0_') & inv(mux(reg('u_in.head_q$_DFFE_PP_'), inv(reg('u_in.buffer_valid_q[1]$_DFF_P_')), reg('u_in.buffer_valid_q[0]$_DFF_P_')))",
    "load_0_n": "inv(reg('u_in.s_axis_tready$_SDFF_PP0_') & inv(mux(reg('u_in.head_q$_DFFE_PP_'), inv(reg('u_in.buffer_valid_q[1]$_DFF_P_')), reg('u_in.buffer_valid_q[0]$_DFF_P_'))))",
    "load_1": "reg('u_in.s_axis_tready$_SDFF_PP0_') & mux(reg('u_in.head_q$_DFFE_PP_'), inv(reg('u_in.buffer_valid_q[1]$_DFF_P_')), reg('u_in.buffer_valid_q[0]$_DFF_P_'))",
    "load_1_n": "inv(reg('u_in.s_axis_tready$_SDFF_PP0_') & mux(reg('u_in.head_q$_DFFE_PP_'), inv(reg('u_in.buffer_valid_q[1]$_DFF_P_')), reg('u_in.buffer_valid_q[0]$_DFF_P_')))",
    "head": "reg('u_in.head_q$_DFFE_PP_')",
    "head_n": "inv(reg('u_in.head_q$_DFFE_PP_'))",
    "reset": "reg('reset$_DFF_P_')"
  },
  "redrive": [
    {
      "input": "take",
      "output": "take_kept"
    },
    {
      "input": "drop_n",
      "output": "drop_n_kept"
    }
  ],
  "near_islands": [
    27,
    28,
    18,
    36
  ],
  "prefix": "eco2",
  "registers": {
    "flag_0": "u_in.buffer_alpha_bad_q[0]$_DFFE_PP_",
    "flag_1": "u_in.buffer_alpha_bad_q[1]$_DFFE_PP_",
    "reject_reg": "u_in.config_reject_q$_DFF_P_"
  }
}
