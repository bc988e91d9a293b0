# Except list of the overrun ECO's frozen check, written by eco/overrun/frozen_except.py
[frozen]
except = [
  # Base cells that the patch removed, since the changed logic no longer reads them
  "_3931_",  # INVx1_ASAP7_75t_R
  "load_slew38020",  # BUFx3_ASAP7_75t_R
  "load_slew38613",  # BUFx2_ASAP7_75t_R
  "load_slew38622",  # BUFx2_ASAP7_75t_R
  "load_slew39330",  # BUFx4_ASAP7_75t_R
  "load_slew41176",  # BUFx3_ASAP7_75t_R
  "load_slew41177",  # BUFx5_ASAP7_75t_R
  "load_slew41374",  # BUFx3_ASAP7_75t_R
  "load_slew41375",  # BUFx3_ASAP7_75t_R
  "load_slew41376",  # BUFx3_ASAP7_75t_R
  "load_slew41886",  # BUFx2_ASAP7_75t_L
  "load_slew41887",  # BUFx6f_ASAP7_75t_R
  "load_slew42104",  # BUFx6f_ASAP7_75t_R
  "load_slew42105",  # BUFx4_ASAP7_75t_L
  "load_slew46182",  # BUFx5_ASAP7_75t_R
  "load_slew46184",  # BUFx5_ASAP7_75t_R
  "rebuffer42786",  # BUFx6f_ASAP7_75t_R
  "u_ahb_slave._293_",  # OA21x2_ASAP7_75t_R
  "u_ahb_slave._294_",  # AND3x4_ASAP7_75t_R
  "u_ahb_slave._295_",  # AND2x6_ASAP7_75t_R
  "u_ahb_slave._296_",  # NOR2x2_ASAP7_75t_R
  "u_ahb_slave._297_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._298_",  # AO22x1_ASAP7_75t_R
  "u_ahb_slave._299_",  # AO22x1_ASAP7_75t_R
  "u_ahb_slave._300_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._301_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._302_",  # AO22x1_ASAP7_75t_R
  "u_ahb_slave._303_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._304_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._305_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._306_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._307_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._319_",  # INVx1_ASAP7_75t_R
  "u_ahb_slave._324_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._325_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._369_",  # OA21x2_ASAP7_75t_R
  "u_ahb_slave._370_",  # AO21x1_ASAP7_75t_R
  "u_ahb_slave._376_",  # INVx1_ASAP7_75t_R
  "u_ahb_slave._377_",  # AO21x1_ASAP7_75t_R
  "u_ahb_slave._378_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._383_",  # INVx1_ASAP7_75t_R
  "u_ahb_slave._384_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._386_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._388_",  # OA211x2_ASAP7_75t_R
  "u_ahb_slave._389_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._400_",  # AO32x1_ASAP7_75t_R
  "u_register_file._0949_",  # AND2x2_ASAP7_75t_R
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
  "u_register_file._1027_",  # OA211x2_ASAP7_75t_R
  "u_register_file._1028_",  # NAND2x2_ASAP7_75t_R
  "u_register_file._1029_",  # AO222x2_ASAP7_75t_R
  "u_register_file._1031_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1038_",  # AO332x1_ASAP7_75t_R
  "u_register_file._1039_",  # INVx1_ASAP7_75t_R
  "u_register_file._1040_",  # AND3x2_ASAP7_75t_R
  "u_register_file._1041_",  # OA222x2_ASAP7_75t_R
  "u_register_file._1042_",  # INVx1_ASAP7_75t_R
  "u_register_file._1043_",  # OA332x1_ASAP7_75t_R
  "u_register_file._1047_",  # NAND2x1_ASAP7_75t_R
  "u_register_file._1048_",  # AO221x2_ASAP7_75t_R
  "u_register_file._1049_",  # AO332x1_ASAP7_75t_R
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
  "u_register_file._1506_",  # AND2x2_ASAP7_75t_R
  # Flops that the patch added, clocked from a leaf of the clk tree
  "u_overrun_monitor.armed[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.armed[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.armed[2]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.at_first$_SDFFE_PN1P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.backlog[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.backlog[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.backlog[2]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.enable_s[0]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.enable_s[1]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.enable_s[2]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.last_s$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.overrun_seen[0]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.overrun_seen[1]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.overrun_seen[2]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.radio_s[0]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.radio_s[1]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.ready_s$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[10]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[11]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[12]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[13]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[14]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[15]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[16]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[17]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[18]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[19]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[20]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[21]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[22]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[23]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[2]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[3]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[4]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[5]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[6]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[7]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[8]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_high[9]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[10]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[11]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[12]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[13]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[14]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[15]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[16]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[17]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[18]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[19]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[20]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[21]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[22]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[23]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[2]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[3]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[4]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[5]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[6]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[7]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[8]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.remaining_low[9]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[0]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[1]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[2]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[3]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[4]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[5]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[6]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[7]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.started[8]$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_overrun_monitor.valid_s$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.clear_overruns$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overrun_enable$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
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
  "u_register_file.overrun_status$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[10]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[11]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[12]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[13]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[14]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[15]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[2]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[3]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[4]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[5]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[6]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[7]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[8]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns[9]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.overruns_low_full$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.read_select[12]$_SDFFE_PN0P_",  # SDFHx2_ASAP7_75t_L
  "u_register_file.read_select[13]$_SDFFE_PN0P_",  # SDFHx2_ASAP7_75t_L
  "u_register_file.write_clear_overruns$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.write_limit$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  # Base cells that the timing repair resized and moved, moved or removed
  "_3185_",  # from 122.904 116.1 MY to 122.796 116.1 MY
  "_3412_",  # from 114.912 117.45 R180 to 114.966 117.45 R180
  "_3414_",  # from 114.804 117.18 MY to 114.858 117.18 MY
  "_3795_",  # from 120.042 117.45 R180 to 120.096 117.45 R180
  "_3948_",  # from 117.504 118.8 MY to 117.558 118.8 MY
  "_3949_",  # from 118.152 117.72 R0 to 118.206 117.72 R0
  "_4010_",  # from 120.96 120.15 R180 to 121.014 120.15 R180
  "load_slew37961",  # from 123.174 116.1 R0 to 123.228 116.1 R0
  "load_slew37988",  # from 119.448 115.56 R0 to 119.34 115.56 R0
  "load_slew38465",  # from 124.416 120.42 MY to 124.47 120.42 MY
  "load_slew38523",  # from 123.714 119.07 R180 to 123.606 119.07 R180
  "load_slew38531",  # from 124.524 117.18 MY to 124.578 117.18 MY
  "load_slew38551",  # from 123.93 113.94 MY to 123.822 113.94 MY
  "load_slew38806",  # from 117.666 117.72 R0 to 117.558 117.72 R0
  "load_slew38807",  # from 115.236 117.99 R180 to 115.128 117.99 R180
  "load_slew39805",  # from 124.632 123.66 R0 to 124.686 123.66 R0
  "load_slew39811",  # from 114.318 117.45 R180 to 114.264 117.45 R180
  "load_slew39836",  # from 124.74 113.94 R0 to 124.848 113.94 R0
  "load_slew39840",  # from 114.588 116.37 MX to 114.642 116.37 MX
  "load_slew39847",  # from 114.264 118.26 MY to 114.21 118.26 MY
  "load_slew39862",  # from 123.93 117.18 R0 to 123.822 117.18 R0
  "load_slew39870",  # from 123.876 119.61 MX to 123.822 119.61 MX
  "load_slew39878",  # from 124.308 119.61 MX to 124.416 119.61 MX
  "load_slew39883",  # from 123.444 119.61 MX to 123.498 119.61 MX
  "load_slew40179",  # from 117.396 118.53 MX to 117.45 118.53 MX
  "load_slew40447",  # from 122.148 118.53 R180 to 122.202 118.53 R180
  "load_slew40543",  # from 123.606 112.86 R0 to 123.714 112.86 R0
  "load_slew40946",  # from 123.228 119.88 R0 to 123.336 119.88 R0
  "load_slew40970",  # from 121.176 115.02 MY to 121.284 115.02 MY
  "load_slew41343",  # from 120.366 120.42 R0 to 120.42 120.42 R0
  "load_slew41561",  # from 118.638 123.12 R0 to 118.584 123.12 R0
  "load_slew42099",  # from 120.42 117.45 R180 to 120.474 117.45 R180
  "load_slew42147",  # from 121.554 119.34 R0 to 121.662 119.34 R0
  "load_slew44984",  # from 117.99 118.53 MX to 118.044 118.53 MX
  "max_cap37823",  # from 118.584 119.34 R0 to 118.476 119.34 R0
  "max_cap37828",  # from 122.742 114.21 MX to 122.85 114.21 MX
  "max_cap37833",  # from 116.964 118.53 MX to 116.856 118.53 MX
  "max_cap37836",  # from 120.906 120.42 MY to 120.96 120.42 MY
  "rebuffer42637",  # from 114.264 117.18 MY to 114.156 117.18 MY
  "rebuffer42640",  # from 119.718 114.21 R180 to 119.772 114.21 R180
  "rebuffer42826",  # from 124.092 119.07 R180 to 124.146 119.07 R180
  "rebuffer42834",  # from 115.722 117.99 R180 to 115.776 117.99 R180
  "rebuffer43147",  # from 122.148 116.91 R180 to 122.256 116.91 R180
  "rebuffer43212",  # from 122.418 115.56 R0 to 122.31 115.56 R0
  "rebuffer43270",  # BUFx8_ASAP7_75t_R to BUFx12_ASAP7_75t_SL, from 115.668 95.04 R0 to 115.182 98.01 MX
  "rebuffer43400",  # from 116.856 118.26 R0 to 116.748 118.26 R0
  "remap44201",  # from 117.45 113.67 MX to 117.558 113.67 MX
  "remap44202",  # from 116.856 113.67 MX to 116.802 113.67 MX
  "remap44844",  # from 121.176 123.12 MY to 121.284 123.12 MY
  "remap44846",  # from 120.474 119.34 R0 to 120.528 119.34 R0
  "remap44860",  # from 123.228 115.56 R0 to 123.282 115.56 R0
  "remap44862",  # from 123.768 115.56 R0 to 123.822 115.56 R0
  "u_ahb_slave._341_",  # from 117.234 118.8 MY to 117.126 118.8 MY
  "u_register_file._0947_",  # from 116.694 94.23 R180 to 116.748 94.23 R180
  "u_register_file._1034_",  # from 115.074 98.01 R180 to 114.966 98.01 R180
  "u_register_file._1119_",  # from 113.994 118.53 MX to 113.94 118.53 MX
  "u_register_file._1122_",  # from 117.504 118.26 R0 to 117.666 118.26 R0
  "u_register_file._1124_",  # from 117.666 120.42 MY to 117.612 120.42 MY
  "u_register_file._1139_",  # from 116.748 96.39 R180 to 116.802 96.39 R180
  "u_stream_parser._4415_",  # from 123.39 117.72 R0 to 123.444 117.72 R0
  "u_stream_parser._4416_",  # from 122.958 117.72 MY to 122.85 117.72 MY
  "u_stream_parser._4484_",  # from 123.66 120.42 R0 to 123.714 120.42 R0
  "u_stream_parser._4485_",  # from 123.498 120.69 MX to 123.606 120.69 MX
  "u_stream_parser._4553_",  # from 123.228 120.42 MY to 123.12 120.42 MY
  "u_stream_parser._5104_",  # from 121.122 119.34 R0 to 121.068 119.34 R0
  "u_stream_parser._7144_",  # from 121.932 119.61 R180 to 122.04 119.61 R180
  "u_stream_parser._7145_",  # from 122.796 119.88 R0 to 122.688 119.88 R0
  "u_stream_parser._7146_",  # from 123.174 119.61 R180 to 123.066 119.61 R180
  "u_stream_parser._7147_",  # from 122.904 120.69 R180 to 122.85 120.69 R180
  "u_stream_parser._8005_",  # from 121.338 119.61 R180 to 121.284 119.61 R180
  "u_stream_parser._8075_",  # from 122.256 123.93 MX to 122.202 123.93 MX
  "u_stream_parser.u_entry_fetch._1326_",  # from 122.364 116.1 R0 to 122.256 116.1 R0
  "u_stream_parser.u_entry_fetch._1341_",  # from 120.042 117.99 R180 to 119.988 117.99 R180
  "u_stream_parser.u_entry_fetch._1373_",  # from 122.31 114.21 MX to 122.256 114.21 MX
  "u_stream_parser.u_entry_fetch._1467_",  # from 119.124 119.34 MY to 119.178 119.34 MY
  "u_stream_parser.u_entry_fetch._1469_",  # from 120.366 114.21 MX to 120.42 114.21 MX
  "u_stream_parser.u_entry_fetch._1762_",  # from 121.608 116.91 MX to 121.554 116.91 MX
  "u_stream_parser.u_entry_fetch._1763_",  # from 121.068 119.07 R180 to 121.176 119.07 R180
  "u_stream_parser.u_entry_fetch._1764_",  # from 120.528 119.07 MX to 120.474 119.07 MX
  "u_stream_parser.u_entry_fetch._1765_",  # from 120.096 120.42 MY to 119.988 120.42 MY
  "u_stream_parser.u_entry_fetch._1766_",  # from 119.664 120.15 R180 to 119.61 120.15 R180
  "u_stream_parser.u_entry_fetch._1772_",  # from 121.5 114.75 R180 to 121.392 114.75 R180
  "u_stream_parser.u_entry_fetch._1773_",  # from 120.636 115.02 R0 to 120.582 115.02 R0
  "u_stream_parser.u_entry_fetch._1776_",  # from 120.636 123.12 R0 to 120.582 123.12 R0
  "u_stream_parser.u_entry_fetch._1784_",  # from 120.474 117.99 MX to 120.582 117.99 MX
  "u_stream_parser.u_entry_fetch._1785_",  # from 120.096 120.15 MX to 120.204 120.15 MX
  "u_stream_parser.u_entry_fetch._2186_",  # from 119.502 117.45 MX to 119.394 117.45 MX
  "u_table_store._452_",  # from 118.638 113.4 R0 to 118.584 113.4 R0
  "u_table_store._517_",  # from 119.988 113.67 MX to 119.88 113.67 MX
  "u_table_store._627_",  # from 116.91 113.4 R0 to 116.964 113.4 R0
  "u_table_store._636_",  # from 117.504 113.94 MY to 117.558 113.94 MY
  "u_table_store._640_",  # from 116.964 113.94 MY to 116.856 113.94 MY
  "u_table_store.g_ru_table[2].u_ru_table._02_",  # from 120.258 113.67 MX to 120.312 113.67 MX
  "u_table_store.u_user_table._02_",  # from 120.15 113.94 R0 to 120.096 113.94 R0
]
# Base cells that the timing repair resized on their own sites, which keep their places
#   load_slew38818: BUFx4f_ASAP7_75t_R to BUFx2_ASAP7_75t_L in place
#   u_ahb_slave._273_: OR2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_L in place
#   u_ahb_slave._276_: OR4x1_ASAP7_75t_R to OR4x1_ASAP7_75t_L in place
#   u_ahb_slave._280_: OR2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_L in place
#   u_ahb_slave._387_: NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_SL in place
#   u_register_file._0959_: OR2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_L in place
