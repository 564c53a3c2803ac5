{
  "cones": "stop_on_error_cones",
  "registers": {
    "stop_on_error": {"kind": "ahb", "d": "stop_on_error_next", "near": ["u_ahb_regs.hold$_DFFE_PN0P_"]},
    "stop_first": {"kind": "core", "first_stage": true, "d": "stop_on_error", "near": ["u_sync_hold.first_stage$_DFF_PP0_"]},
    "stop_sync": {"kind": "core", "d": "stop_first", "near": ["u_sync_hold.sync_out$_DFF_PP0_"]}
  },
  "inputs": {
    "write_control": {"pin": "u_ahb_regs.write_control$_DFF_PN0_/Q"},
    "write_data": {"port": "ahb_hwdata[1]"},
    "read_select[1]": {"pin": "u_ahb_regs.read_select[1]$_DFFE_PN0P_/Q"},
    "read_select[2]": {"pin": "u_ahb_regs.read_select[2]$_DFFE_PN0P_/Q"},
    "read_select[3]": {"pin": "u_ahb_regs.read_select[3]$_DFFE_PN0P_/Q"},
    "read_select[4]": {"pin": "u_ahb_regs.read_select[4]$_DFFE_PN0P_/Q"},
    "read_data_old": {"pin": "u_ahb_regs.ahb_hrdata[1]$_DFF_PN0_/D"},
    "hold_sync": {"pin": "u_sync_hold.sync_out$_DFF_PP0_/Q"},
    "errors[0]": {"pin": "u_error_flags.errors[0]$_DFF_PP0_/Q"},
    "errors[1]": {"pin": "u_error_flags.errors[1]$_DFF_PP0_/Q"},
    "errors[2]": {"pin": "u_error_flags.errors[2]$_DFF_PP0_/Q"},
    "errors[3]": {"pin": "u_error_flags.errors[3]$_DFF_PP0_/Q"}
  },
  "outputs": {
    "read_data": {"pins": ["u_ahb_regs.ahb_hrdata[1]$_DFF_PN0_/D"]},
    "band_hold": {"loads_of": "u_sync_hold.sync_out$_DFF_PP0_/Q", "except": ["SCD"]}
  },
  "chains": {"ahb": [23], "core": [16, 17, 18, 19, 20, 21, 22]}
}
