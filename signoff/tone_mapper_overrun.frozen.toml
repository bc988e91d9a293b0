# Except list of the overrun ECO's frozen check, written by eco/overrun/frozen_except.py
[frozen]
except = [
  # Base cells that the patch removed, since the changed logic no longer reads them
  "_3931_",  # INVx1_ASAP7_75t_R
  "load_slew38020",  # BUFx3_ASAP7_75t_R
  "load_slew38587",  # BUFx5_ASAP7_75t_R
  "load_slew38606",  # BUFx2_ASAP7_75t_R
  "load_slew38607",  # BUFx2_ASAP7_75t_R
  "load_slew38613",  # BUFx2_ASAP7_75t_R
  "load_slew38622",  # BUFx2_ASAP7_75t_R
  "load_slew39330",  # BUFx4_ASAP7_75t_R
  "load_slew41176",  # BUFx3_ASAP7_75t_R
  "load_slew41177",  # BUFx5_ASAP7_75t_R
  "load_slew41374",  # BUFx3_ASAP7_75t_R
  "load_slew41375",  # BUFx3_ASAP7_75t_R
  "load_slew41376",  # BUFx3_ASAP7_75t_R
  "u_ahb_slave._319_",  # INVx1_ASAP7_75t_R
  "u_ahb_slave._324_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._325_",  # AO32x1_ASAP7_75t_R
  "u_register_file._0961_",  # OA331x2_ASAP7_75t_R
  "u_register_file._0964_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1003_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1004_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1005_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1006_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1007_",  # AND4x2_ASAP7_75t_R
  "u_register_file._1008_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1017_",  # INVx1_ASAP7_75t_R
  "u_register_file._1018_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1019_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1020_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1021_",  # OA211x2_ASAP7_75t_R
  "u_register_file._1022_",  # NAND2x2_ASAP7_75t_R
  "u_register_file._1023_",  # AO222x2_ASAP7_75t_R
  "u_register_file._1024_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1025_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1026_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1027_",  # OA211x2_ASAP7_75t_R
  "u_register_file._1028_",  # NAND2x2_ASAP7_75t_R
  "u_register_file._1029_",  # AO222x2_ASAP7_75t_R
  "u_register_file._1030_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1031_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1038_",  # AO332x1_ASAP7_75t_R
  "u_register_file._1039_",  # INVx1_ASAP7_75t_R
  "u_register_file._1040_",  # AND3x2_ASAP7_75t_R
  "u_register_file._1041_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1042_",  # INVx1_ASAP7_75t_R
  "u_register_file._1043_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1044_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1047_",  # NAND2x1_ASAP7_75t_R
  "u_register_file._1048_",  # AO221x2_ASAP7_75t_R
  "u_register_file._1049_",  # AO332x1_ASAP7_75t_R
  "u_register_file._1050_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1051_",  # OA332x2_ASAP7_75t_R
  "u_register_file._1053_",  # NAND2x1_ASAP7_75t_R
  "u_register_file._1054_",  # AO221x1_ASAP7_75t_R
  "u_register_file._1055_",  # AO32x1_ASAP7_75t_R
  "u_register_file._1056_",  # AO21x1_ASAP7_75t_R
  "u_register_file._1057_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1058_",  # OA331x1_ASAP7_75t_R
  "u_register_file._1059_",  # INVx2_ASAP7_75t_R
  "u_register_file._1060_",  # NOR2x1_ASAP7_75t_R
  "u_register_file._1061_",  # AO221x1_ASAP7_75t_R
  "u_register_file._1071_",  # AO332x1_ASAP7_75t_R
  "u_register_file._1072_",  # AO221x2_ASAP7_75t_R
  "u_register_file._1073_",  # AO32x1_ASAP7_75t_R
  "u_register_file._1074_",  # AO21x1_ASAP7_75t_R
  "u_register_file._1075_",  # OA332x2_ASAP7_75t_R
  "u_register_file._1076_",  # OA331x1_ASAP7_75t_R
  "u_register_file._1077_",  # INVx1_ASAP7_75t_R
  "u_register_file._1079_",  # AO332x1_ASAP7_75t_R
  "u_register_file._1080_",  # OR2x4_ASAP7_75t_R
  "u_register_file._1081_",  # AO222x2_ASAP7_75t_R
  "u_register_file._1082_",  # INVx1_ASAP7_75t_R
  "u_register_file._1083_",  # INVx1_ASAP7_75t_R
  "u_register_file._1085_",  # OA331x1_ASAP7_75t_R
  "u_register_file._1086_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1087_",  # INVx1_ASAP7_75t_R
  "u_register_file._1089_",  # OA331x1_ASAP7_75t_R
  "u_register_file._1090_",  # OAI22x1_ASAP7_75t_R
  "u_register_file._1091_",  # AO21x1_ASAP7_75t_R
  "u_register_file._1093_",  # OA331x1_ASAP7_75t_R
  "u_register_file._1094_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1095_",  # INVx1_ASAP7_75t_R
  "u_register_file._1099_",  # INVx1_ASAP7_75t_R
  "u_register_file._1100_",  # AO221x1_ASAP7_75t_R
  "u_register_file._1102_",  # AO32x2_ASAP7_75t_R
  "u_register_file._1103_",  # AO21x1_ASAP7_75t_R
  "u_register_file._1104_",  # INVx1_ASAP7_75t_R
  "u_register_file._1106_",  # INVx1_ASAP7_75t_R
  "u_register_file._1107_",  # AO33x2_ASAP7_75t_R
  "u_register_file._1108_",  # AO332x1_ASAP7_75t_R
  "u_register_file._1111_",  # AO33x2_ASAP7_75t_R
  "u_register_file._1112_",  # AO222x2_ASAP7_75t_R
  # Flops that the patch added, clocked from a leaf of the clk tree
  "u_register_file.overrun_limit[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[10]$_SDFFE_PN1P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[11]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[12]$_SDFFE_PN1P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[13]$_SDFFE_PN1P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[14]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[15]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[2]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[3]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[4]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[5]$_SDFFE_PN1P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[6]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[7]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[8]$_SDFFE_PN1P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_limit[9]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.read_select[12]$_SDFFE_PN0P_",  # SDFHx2_ASAP7_75t_R
  "u_register_file.write_limit$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  # Base cells that the timing repair resized and moved, moved or removed
  "u_stream_parser._8032_",  # from 121.77 127.44 R0 to 121.824 127.44 R0
]
# Base cells that the timing repair resized on their own sites, which keep their places
#   u_register_file._0958_: AND3x2_ASAP7_75t_R to AND3x2_ASAP7_75t_SL in place
#   u_reset_control.u_core_reset.u_bypass: AO22x2_ASAP7_75t_SL to AO22x1_ASAP7_75t_SL in place
#   load_slew44984: BUFx5_ASAP7_75t_R to BUFx2_ASAP7_75t_SL in place
