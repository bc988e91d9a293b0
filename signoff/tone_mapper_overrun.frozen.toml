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
  "u_ahb_slave._372_",  # INVx1_ASAP7_75t_R
  "u_ahb_slave._375_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._376_",  # INVx1_ASAP7_75t_R
  "u_ahb_slave._377_",  # AO21x1_ASAP7_75t_R
  "u_ahb_slave._378_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._383_",  # INVx1_ASAP7_75t_R
  "u_ahb_slave._384_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._386_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._388_",  # OA211x2_ASAP7_75t_R
  "u_ahb_slave._389_",  # AO32x1_ASAP7_75t_R
  "u_ahb_slave._400_",  # AO32x1_ASAP7_75t_R
  "u_register_file._0934_",  # AND2x2_ASAP7_75t_R
  "u_register_file._0935_",  # AND2x2_ASAP7_75t_R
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
  "u_register_file._1477_",  # INVx1_ASAP7_75t_R
  "u_register_file._1478_",  # OR3x1_ASAP7_75t_R
  "u_register_file._1479_",  # AO21x1_ASAP7_75t_R
  "u_register_file._1481_",  # INVx1_ASAP7_75t_R
  "u_register_file._1482_",  # AO332x1_ASAP7_75t_R
  "u_register_file._1506_",  # AND2x2_ASAP7_75t_R
  "u_register_file.irq_enable$_SDFFE_PN0P_",  # SDFHx4_ASAP7_75t_R
  "u_register_file.irq_status$_SDFFE_PN0P_",  # SDFHx4_ASAP7_75t_R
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
  "u_overrun_monitor.valid_s$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.clear_overruns$_SDFF_PN0_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.irq_enable[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.irq_enable[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.irq_status[0]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
  "u_register_file.irq_status[1]$_SDFFE_PN0P_",  # SDFHx1_ASAP7_75t_R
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
  "_2660_",  # from 114.588 123.12 MY to 114.534 123.12 MY
  "_2669_",  # from 115.02 120.69 MX to 115.074 120.69 MX
  "_2670_",  # from 114.588 120.96 MY to 114.696 120.96 MY
  "_2673_",  # from 114.912 121.77 R180 to 114.966 121.77 R180
  "_2674_",  # from 115.884 126.9 R0 to 115.83 126.9 R0
  "_2675_",  # from 116.478 123.39 MX to 116.586 123.39 MX
  "_2678_",  # from 116.1 123.66 MY to 115.992 123.66 MY
  "_2680_",  # from 114.858 125.55 MX to 114.804 125.55 MX
  "_2683_",  # from 115.83 125.82 R0 to 115.722 125.82 R0
  "_2685_",  # from 117.342 124.2 R0 to 117.288 124.2 R0
  "_2687_",  # from 115.128 123.12 MY to 115.074 123.12 MY
  "_3185_",  # from 122.904 116.1 MY to 122.85 116.1 MY
  "_3406_",  # from 114.48 117.72 MY to 114.372 117.72 MY
  "_3409_",  # from 115.398 116.91 R180 to 115.452 116.91 R180
  "_3414_",  # from 114.804 117.18 MY to 114.858 117.18 MY
  "_3416_",  # from 115.776 116.1 MY to 115.722 116.1 MY
  "_3422_",  # from 114.318 115.56 MY to 114.264 115.56 MY
  "_3700_",  # from 121.554 129.87 MX to 121.446 129.87 MX
  "_3713_",  # from 120.798 125.55 MX to 120.69 125.55 MX
  "_3714_",  # from 120.744 126.09 MX to 120.636 126.09 MX
  "_3735_",  # from 120.42 130.41 MX to 120.258 130.41 MX
  "_3784_",  # from 120.366 128.79 R180 to 120.474 128.79 R180
  "_3785_",  # from 121.608 128.52 R0 to 121.554 128.52 R0
  "_3807_",  # from 116.856 106.38 R0 to 116.964 106.38 R0
  "_3809_",  # from 117.936 110.97 MX to 117.99 110.97 MX
  "_3811_",  # from 120.15 111.51 R180 to 120.042 111.51 R180
  "_3814_",  # from 117.828 114.75 MX to 117.882 114.75 MX
  "_3815_",  # from 119.394 113.13 MX to 119.34 113.13 MX
  "_3816_",  # from 118.638 113.94 R0 to 118.584 113.94 R0
  "_3818_",  # from 118.908 112.05 R180 to 118.962 112.05 R180
  "_3821_",  # from 116.91 112.59 MX to 116.802 112.59 MX
  "_3943_",  # from 115.074 119.07 R180 to 115.182 119.07 R180
  "_3946_",  # from 117.342 120.15 R180 to 117.45 120.15 R180
  "_3948_",  # from 117.504 118.8 MY to 117.612 118.8 MY
  "_3949_",  # from 118.152 117.72 R0 to 118.26 117.72 R0
  "_3951_",  # from 116.91 118.8 R0 to 116.964 118.8 R0
  "_3953_",  # from 114.966 116.91 R180 to 114.912 116.91 R180
  "_3954_",  # from 116.91 117.45 MX to 116.802 117.45 MX
  "_4010_",  # from 120.96 120.15 R180 to 120.906 120.15 R180
  "_4011_",  # from 120.582 109.62 MY to 120.636 109.62 MY
  "hold45840",  # from 117.234 125.82 MY to 117.288 125.82 MY
  "hold45843",  # from 124.308 116.1 R0 to 124.362 116.1 R0
  "hold46028",  # from 119.124 122.04 MY to 119.016 122.04 MY
  "hold46222",  # from 122.472 118.8 R0 to 122.418 118.8 R0
  "hold46321",  # from 118.098 127.44 R0 to 118.152 127.44 R0
  "hold46340",  # from 123.768 127.98 R0 to 123.822 127.98 R0
  "load_slew37961",  # from 123.174 116.1 R0 to 123.012 116.1 R0
  "load_slew37987",  # from 119.88 114.75 R180 to 119.934 114.75 R180
  "load_slew37990",  # from 116.532 104.49 MX to 116.478 104.49 MX
  "load_slew38061",  # from 122.58 125.28 R0 to 122.472 125.28 R0
  "load_slew38082",  # from 123.39 125.01 MX to 123.282 125.01 MX
  "load_slew38423",  # from 123.822 114.48 MY to 123.714 114.48 MY
  "load_slew38436",  # from 123.93 114.75 R180 to 124.038 114.75 R180
  "load_slew38456",  # from 124.632 114.48 MY to 124.74 114.48 MY
  "load_slew38465",  # from 124.416 120.42 MY to 124.47 120.42 MY
  "load_slew38468",  # from 124.632 114.75 R180 to 124.74 114.75 R180
  "load_slew38506",  # from 123.822 114.21 R180 to 123.876 114.21 R180
  "load_slew38523",  # from 123.714 119.07 R180 to 123.606 119.07 R180
  "load_slew38525",  # from 123.876 121.77 R180 to 123.984 121.77 R180
  "load_slew38531",  # from 124.524 117.18 MY to 124.578 117.18 MY
  "load_slew38551",  # from 123.93 113.94 MY to 123.822 113.94 MY
  "load_slew38804",  # from 118.26 117.45 R180 to 118.314 117.45 R180
  "load_slew38806",  # from 117.666 117.72 R0 to 117.612 117.72 R0
  "load_slew38807",  # from 115.236 117.99 R180 to 115.29 117.99 R180
  "load_slew39203",  # from 124.632 109.35 R180 to 124.686 109.35 R180
  "load_slew39211",  # from 122.688 116.64 MY to 122.634 116.64 MY
  "load_slew39227",  # from 124.686 112.86 MY to 124.794 112.86 MY
  "load_slew39301",  # from 117.558 110.43 MX to 117.504 110.43 MX
  "load_slew39302",  # from 117.288 110.97 R180 to 117.18 110.97 R180
  "load_slew39303",  # from 116.91 111.24 MY to 116.964 111.24 MY
  "load_slew39307",  # from 115.02 113.13 MX to 114.912 113.13 MX
  "load_slew39326",  # from 113.724 114.21 R180 to 113.616 114.21 R180
  "load_slew39339",  # from 120.15 109.62 MY to 120.042 109.62 MY
  "load_slew39392",  # from 119.394 121.5 MY to 119.448 121.5 MY
  "load_slew39393",  # from 118.638 126.9 MY to 118.584 126.9 MY
  "load_slew39396",  # from 123.822 110.43 MX to 123.714 110.43 MX
  "load_slew39402",  # from 122.094 129.87 R180 to 121.986 129.87 R180
  "load_slew39406",  # from 119.124 127.98 R0 to 119.016 127.98 R0
  "load_slew39411",  # from 117.882 125.82 MY to 117.99 125.82 MY
  "load_slew39781",  # from 117.558 126.36 R0 to 117.612 126.36 R0
  "load_slew39784",  # from 117.396 127.44 R0 to 117.288 127.44 R0
  "load_slew39790",  # from 117.234 127.71 MX to 117.18 127.71 MX
  "load_slew39799",  # from 119.07 111.78 MY to 118.908 111.78 MY
  "load_slew39800",  # from 119.826 108.81 MX to 119.88 108.81 MX
  "load_slew39807",  # from 123.66 109.89 MX to 123.606 109.89 MX
  "load_slew39811",  # from 114.318 117.45 R180 to 114.21 117.45 R180
  "load_slew39812",  # from 115.344 117.45 MX to 115.398 117.45 MX
  "load_slew39814",  # from 124.74 110.43 MX to 124.848 110.43 MX
  "load_slew39820",  # from 115.56 112.05 MX to 115.452 112.05 MX
  "load_slew39821",  # from 124.632 124.74 R0 to 124.686 124.74 R0
  "load_slew39824",  # from 114.534 119.07 MX to 114.426 119.07 MX
  "load_slew39829",  # from 116.154 116.1 R0 to 115.992 116.1 R0
  "load_slew39830",  # from 114.534 115.83 R180 to 114.48 115.83 R180
  "load_slew39836",  # from 124.74 113.94 R0 to 124.848 113.94 R0
  "load_slew39841",  # from 123.174 114.75 MX to 123.12 114.75 MX
  "load_slew39843",  # from 123.876 115.29 MX to 123.984 115.29 MX
  "load_slew39844",  # from 114.048 114.48 MY to 114.156 114.48 MY
  "load_slew39846",  # from 118.584 116.64 R0 to 118.53 116.64 R0
  "load_slew39847",  # from 114.264 118.26 MY to 114.21 118.26 MY
  "load_slew39862",  # from 123.93 117.18 R0 to 123.822 117.18 R0
  "load_slew39870",  # from 123.876 119.61 MX to 123.984 119.61 MX
  "load_slew39873",  # from 123.336 118.8 R0 to 123.444 118.8 R0
  "load_slew39883",  # from 123.444 119.61 MX to 123.66 119.61 MX
  "load_slew39893",  # from 124.74 121.23 MX to 124.848 121.23 MX
  "load_slew39896",  # from 124.74 121.77 MX to 124.848 121.77 MX
  "load_slew39899",  # from 124.74 122.31 MX to 124.848 122.31 MX
  "load_slew39925",  # from 121.284 127.71 MX to 121.338 127.71 MX
  "load_slew39989",  # from 116.1 125.82 R0 to 116.154 125.82 R0
  "load_slew39995",  # from 116.802 124.2 MY to 116.748 124.2 MY
  "load_slew40006",  # from 114.048 123.12 MY to 113.994 123.12 MY
  "load_slew40179",  # from 117.396 118.53 MX to 117.288 118.53 MX
  "load_slew40210",  # from 122.634 124.74 MY to 122.526 124.74 MY
  "load_slew40233",  # from 123.12 116.64 MY to 123.228 116.64 MY
  "load_slew40238",  # from 121.608 129.06 MY to 121.5 129.06 MY
  "load_slew40244",  # from 113.94 116.37 R180 to 113.832 116.37 R180
  "load_slew40397",  # from 122.85 118.8 MY to 122.958 118.8 MY
  "load_slew40398",  # from 123.606 129.87 R180 to 123.498 129.87 R180
  "load_slew40403",  # from 122.742 129.06 R0 to 122.85 129.06 R0
  "load_slew40413",  # from 124.038 128.79 R180 to 124.092 128.79 R180
  "load_slew40419",  # from 123.822 115.02 R0 to 123.876 115.02 R0
  "load_slew40435",  # from 124.308 109.89 MX to 124.416 109.89 MX
  "load_slew40443",  # from 124.308 120.15 R180 to 124.416 120.15 R180
  "load_slew40447",  # from 122.148 118.53 R180 to 122.04 118.53 R180
  "load_slew40462",  # from 123.444 118.53 R180 to 123.498 118.53 R180
  "load_slew40467",  # from 124.578 129.87 R180 to 124.524 129.87 R180
  "load_slew40484",  # from 124.632 116.91 R180 to 124.578 116.91 R180
  "load_slew40487",  # from 121.554 128.25 MX to 121.5 128.25 MX
  "load_slew40507",  # from 122.634 129.87 MX to 122.688 129.87 MX
  "load_slew40542",  # BUFx3_ASAP7_75t_R to BUFx2_ASAP7_75t_SL, from 124.146 129.87 R180 to 124.2 129.87 R180
  "load_slew40543",  # from 123.606 112.86 R0 to 123.552 112.86 R0
  "load_slew40585",  # from 122.148 129.06 R0 to 122.202 129.06 R0
  "load_slew40593",  # from 121.014 126.09 R180 to 121.068 126.09 R180
  "load_slew40940",  # from 120.582 116.64 MY to 120.69 116.64 MY
  "load_slew40946",  # from 123.228 119.88 R0 to 123.336 119.88 R0
  "load_slew40970",  # from 121.176 115.02 MY to 121.068 115.02 MY
  "load_slew41343",  # from 120.366 120.42 R0 to 120.474 120.42 R0
  "load_slew41350",  # from 121.878 109.35 MX to 121.932 109.35 MX
  "load_slew41377",  # from 118.908 123.93 R180 to 119.07 123.93 R180
  "load_slew41378",  # from 119.556 127.98 MY to 119.61 127.98 MY
  "load_slew41531",  # from 122.31 115.29 R180 to 122.418 115.29 R180
  "load_slew41561",  # from 118.638 123.12 R0 to 118.53 123.12 R0
  "load_slew41607",  # from 122.58 109.62 R0 to 122.472 109.62 R0
  "load_slew41686",  # from 119.232 123.39 R180 to 119.178 123.39 R180
  "load_slew41753",  # from 123.12 129.87 MX to 123.066 129.87 MX
  "load_slew41881",  # from 116.37 119.34 MY to 116.424 119.34 MY
  "load_slew41884",  # from 119.178 115.83 R180 to 119.286 115.83 R180
  "load_slew41932",  # from 121.986 120.15 MX to 122.094 120.15 MX
  "load_slew42147",  # from 121.554 119.34 R0 to 121.662 119.34 R0
  "load_slew42300",  # from 121.608 118.8 R0 to 121.554 118.8 R0
  "load_slew42312",  # from 119.124 125.55 R180 to 119.016 125.55 R180
  "load_slew44972",  # from 120.69 127.98 R0 to 120.744 127.98 R0
  "load_slew44974",  # from 121.446 123.12 R0 to 121.554 123.12 R0
  "load_slew44984",  # from 117.99 118.53 MX to 118.044 118.53 MX
  "max_cap37821",  # from 118.476 128.79 MX to 118.422 128.79 MX
  "max_cap37822",  # from 120.528 128.25 R180 to 120.582 128.25 R180
  "max_cap37823",  # BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, from 118.584 119.34 R0 to 118.476 119.34 R0
  "max_cap37828",  # from 122.742 114.21 MX to 122.796 114.21 MX
  "max_cap37832",  # from 117.126 108.81 MX to 117.072 108.81 MX
  "max_cap37835",  # from 115.236 118.26 MY to 115.182 118.26 MY
  "max_cap37836",  # from 120.906 120.42 MY to 121.014 120.42 MY
  "max_cap37837",  # from 116.424 118.53 R180 to 116.532 118.53 R180
  "max_cap37844",  # from 118.368 128.25 R180 to 118.476 128.25 R180
  "rebuffer42637",  # from 114.264 117.18 MY to 114.156 117.18 MY
  "rebuffer42640",  # from 119.718 114.21 R180 to 119.664 114.21 R180
  "rebuffer42660",  # from 124.524 120.69 MX to 124.632 120.69 MX
  "rebuffer42682",  # from 121.014 128.25 MX to 120.96 128.25 MX
  "rebuffer42762",  # from 121.446 120.15 MX to 121.554 120.15 MX
  "rebuffer42826",  # from 124.092 119.07 R180 to 124.146 119.07 R180
  "rebuffer42834",  # from 115.722 117.99 R180 to 115.668 117.99 R180
  "rebuffer43061",  # from 122.418 114.75 R180 to 122.364 114.75 R180
  "rebuffer43063",  # from 121.878 115.02 MY to 121.932 115.02 MY
  "rebuffer43072",  # from 119.286 126.9 R0 to 119.394 126.9 R0
  "rebuffer43145",  # from 123.93 116.91 R180 to 123.876 116.91 R180
  "rebuffer43147",  # from 122.148 116.91 R180 to 121.986 116.91 R180
  "rebuffer43212",  # from 122.418 115.56 R0 to 122.31 115.56 R0
  "rebuffer43258",  # from 118.206 124.2 MY to 118.152 124.2 MY
  "rebuffer43259",  # from 117.666 124.2 R0 to 117.72 124.2 R0
  "rebuffer43400",  # from 116.856 118.26 R0 to 116.748 118.26 R0
  "rebuffer43597",  # from 123.93 104.76 R0 to 124.308 104.76 R0
  "rebuffer43613",  # from 124.74 118.53 MX to 124.794 118.53 MX
  "rebuffer43654",  # from 114.48 123.39 MX to 114.318 123.39 MX
  "rebuffer43668",  # from 124.686 116.1 R0 to 124.632 116.1 R0
  "rebuffer43714",  # from 119.34 116.64 MY to 119.232 116.64 MY
  "rebuffer43810",  # from 124.74 115.56 MY to 124.632 115.56 MY
  "remap43832",  # from 124.146 122.31 R180 to 124.038 122.31 R180
  "remap43984",  # from 120.096 127.98 MY to 120.042 127.98 MY
  "remap44201",  # from 117.45 113.67 MX to 117.504 113.67 MX
  "remap44202",  # from 116.856 113.67 MX to 116.802 113.67 MX
  "remap44234",  # from 113.562 179.82 MY to 113.508 179.82 MY
  "remap44249",  # from 120.312 122.31 R180 to 120.204 122.31 R180
  "remap44844",  # from 121.176 123.12 MY to 120.96 123.12 MY
  "remap44849",  # from 119.934 111.24 MY to 119.88 111.24 MY
  "remap44859",  # from 122.958 114.48 R0 to 122.85 114.48 R0
  "remap44860",  # from 123.228 115.56 R0 to 123.282 115.56 R0
  "remap44862",  # from 123.768 115.56 R0 to 123.822 115.56 R0
  "remap44913",  # from 117.396 111.24 MY to 117.342 111.24 MY
  "remap45638",  # from 122.688 127.17 R180 to 122.526 127.17 R180
  "remap45655",  # from 120.636 111.51 MX to 120.744 111.51 MX
  "remap45661",  # from 119.772 110.97 R180 to 119.718 110.97 R180
  "u_ahb_slave._318_",  # from 115.722 126.36 MY to 115.776 126.36 MY
  "u_ahb_slave._323_",  # from 115.398 125.28 MY to 115.236 125.28 MY
  "u_ahb_slave._330_",  # from 114.966 117.99 R180 to 114.858 117.99 R180
  "u_ahb_slave._331_",  # from 114.318 122.04 MY to 114.372 122.04 MY
  "u_ahb_slave._332_",  # from 114.534 124.74 R0 to 114.426 124.74 R0
  "u_ahb_slave._337_",  # from 114.912 126.9 R0 to 114.858 126.9 R0
  "u_ahb_slave._339_",  # from 114.264 121.5 R0 to 114.21 121.5 R0
  "u_ahb_slave._341_",  # from 117.234 118.8 MY to 117.18 118.8 MY
  "u_ahb_slave._343_",  # from 114.048 120.96 R0 to 113.994 120.96 R0
  "u_ahb_slave._344_",  # from 115.614 115.02 MY to 115.56 115.02 MY
  "u_ahb_slave._347_",  # from 115.182 121.5 MY to 115.236 121.5 MY
  "u_ahb_slave._348_",  # from 116.64 125.82 MY to 116.694 125.82 MY
  "u_ahb_slave._349_",  # from 116.154 126.9 R0 to 115.992 126.9 R0
  "u_ahb_slave._350_",  # from 115.938 123.39 MX to 115.884 123.39 MX
  "u_ahb_slave._351_",  # from 116.262 126.09 MX to 116.37 126.09 MX
  "u_ahb_slave._354_",  # from 116.37 123.66 MY to 116.424 123.66 MY
  "u_ahb_slave._356_",  # from 115.074 126.36 R0 to 114.966 126.36 R0
  "u_ahb_slave._357_",  # from 116.262 124.2 R0 to 116.316 124.2 R0
  "u_ahb_slave._359_",  # from 115.668 125.55 R180 to 115.506 125.55 R180
  "u_ahb_slave._360_",  # from 116.748 126.36 MY to 116.802 126.36 MY
  "u_ahb_slave._362_",  # from 115.722 124.2 R0 to 115.614 124.2 R0
  "u_ahb_slave._363_",  # from 116.316 126.36 R0 to 116.208 126.36 R0
  "u_ahb_slave._364_",  # from 116.586 127.17 MX to 116.532 127.17 MX
  "u_ahb_slave._365_",  # from 115.236 123.39 MX to 115.182 123.39 MX
  "u_ahb_slave.u_acknowledge._05_",  # from 118.098 127.71 R180 to 118.044 127.71 R180
  "u_pass_scheduler._1593_",  # from 120.258 129.87 MX to 120.366 129.87 MX
  "u_pass_scheduler._1696_",  # from 113.778 116.64 R0 to 113.724 116.64 R0
  "u_pass_scheduler._1698_",  # from 123.876 116.64 MY to 123.984 116.64 MY
  "u_register_file._0914_",  # from 114.588 111.24 R0 to 114.642 111.24 R0
  "u_register_file._1115_",  # from 116.478 122.04 R0 to 116.424 122.04 R0
  "u_register_file._1117_",  # from 116.37 118.8 R0 to 116.262 118.8 R0
  "u_register_file._1119_",  # from 113.994 118.53 MX to 113.94 118.53 MX
  "u_register_file._1121_",  # from 118.098 118.8 R0 to 118.152 118.8 R0
  "u_register_file._1122_",  # from 117.504 118.26 R0 to 117.45 118.26 R0
  "u_register_file._1123_",  # from 118.098 118.26 MY to 118.152 118.26 MY
  "u_register_file._1127_",  # from 115.776 118.26 R0 to 115.614 118.26 R0
  "u_register_file._1129_",  # from 117.234 117.45 MX to 117.288 117.45 MX
  "u_register_file._1167_",  # from 117.126 104.49 MX to 117.18 104.49 MX
  "u_register_file._1390_",  # from 115.992 102.33 R180 to 116.046 102.33 R180
  "u_register_file._1452_",  # from 120.636 108.54 MY to 120.744 108.54 MY
  "u_register_file._1455_",  # from 120.852 109.62 MY to 120.798 109.62 MY
  "u_register_file._1498_",  # from 121.122 109.35 MX to 121.014 109.35 MX
  "u_reset_control.u_core_flag._05_",  # from 119.016 128.79 MX to 118.854 128.79 MX
  "u_reset_control.u_fabric_flag._05_",  # from 120.096 128.25 MX to 120.042 128.25 MX
  "u_reset_control.u_fabric_flag._06_",  # from 120.312 128.52 R0 to 120.42 128.52 R0
  "u_stream_parser._4415_",  # from 123.39 117.72 R0 to 123.498 117.72 R0
  "u_stream_parser._4416_",  # from 122.958 117.72 MY to 122.85 117.72 MY
  "u_stream_parser._4483_",  # from 121.932 128.52 MY to 122.04 128.52 MY
  "u_stream_parser._4484_",  # from 123.66 120.42 R0 to 123.714 120.42 R0
  "u_stream_parser._4485_",  # from 123.498 120.69 MX to 123.39 120.69 MX
  "u_stream_parser._4550_",  # from 124.146 125.82 R0 to 124.038 125.82 R0
  "u_stream_parser._4553_",  # from 123.228 120.42 MY to 123.12 120.42 MY
  "u_stream_parser._4810_",  # from 121.284 125.55 MX to 121.176 125.55 MX
  "u_stream_parser._4815_",  # from 123.66 125.55 R180 to 123.876 125.55 R180
  "u_stream_parser._4823_",  # from 122.904 127.98 MY to 122.796 127.98 MY
  "u_stream_parser._4824_",  # from 123.228 125.55 MX to 123.12 125.55 MX
  "u_stream_parser._4830_",  # from 124.038 125.01 R180 to 124.146 125.01 R180
  "u_stream_parser._4832_",  # from 120.744 129.06 R0 to 120.636 129.06 R0
  "u_stream_parser._4839_",  # from 121.122 126.9 R0 to 121.068 126.9 R0
  "u_stream_parser._4841_",  # from 120.852 126.63 MX to 120.744 126.63 MX
  "u_stream_parser._4842_",  # from 121.122 126.63 MX to 121.176 126.63 MX
  "u_stream_parser._4843_",  # from 121.392 126.9 R0 to 121.5 126.9 R0
  "u_stream_parser._4847_",  # from 121.824 130.14 R0 to 121.878 130.14 R0
  "u_stream_parser._4849_",  # from 123.336 127.98 MY to 123.39 127.98 MY
  "u_stream_parser._5086_",  # from 123.66 128.79 MX to 123.552 128.79 MX
  "u_stream_parser._5104_",  # from 121.122 119.34 R0 to 121.014 119.34 R0
  "u_stream_parser._6638_",  # from 121.446 118.8 R0 to 121.392 118.8 R0
  "u_stream_parser._6800_",  # from 121.5 118.53 R180 to 121.392 118.53 R180
  "u_stream_parser._7141_",  # from 124.578 125.82 R0 to 124.686 125.82 R0
  "u_stream_parser._7143_",  # from 122.094 128.25 MX to 121.932 128.25 MX
  "u_stream_parser._7144_",  # from 121.932 119.61 R180 to 122.04 119.61 R180
  "u_stream_parser._7145_",  # from 122.796 119.88 R0 to 122.688 119.88 R0
  "u_stream_parser._7146_",  # from 123.174 119.61 R180 to 123.066 119.61 R180
  "u_stream_parser._7223_",  # from 119.718 125.55 R180 to 119.61 125.55 R180
  "u_stream_parser._7888_",  # from 122.148 118.8 R0 to 122.094 118.8 R0
  "u_stream_parser._7927_",  # from 119.826 128.79 R180 to 119.718 128.79 R180
  "u_stream_parser._7953_",  # from 121.716 125.55 MX to 121.77 125.55 MX
  "u_stream_parser._7956_",  # from 120.474 126.9 MY to 120.528 126.9 MY
  "u_stream_parser._8005_",  # from 121.338 119.61 R180 to 121.284 119.61 R180
  "u_stream_parser._8012_",  # from 121.338 119.07 R180 to 121.446 119.07 R180
  "u_stream_parser._8031_",  # from 123.768 128.25 MX to 123.876 128.25 MX
  "u_stream_parser._8032_",  # from 121.77 127.44 R0 to 121.716 127.44 R0
  "u_stream_parser._8033_",  # from 122.418 127.44 R0 to 122.526 127.44 R0
  "u_stream_parser._8036_",  # from 122.148 127.17 R180 to 122.094 127.17 R180
  "u_stream_parser._8038_",  # from 121.824 126.09 MX to 121.986 126.09 MX
  "u_stream_parser._8040_",  # from 122.256 126.09 MX to 122.31 126.09 MX
  "u_stream_parser._8048_",  # from 123.822 127.17 R180 to 123.876 127.17 R180
  "u_stream_parser._8051_",  # from 121.554 126.09 MX to 121.5 126.09 MX
  "u_stream_parser._8053_",  # from 122.958 125.28 R0 to 123.066 125.28 R0
  "u_stream_parser._8074_",  # from 123.39 127.17 R180 to 123.282 127.17 R180
  "u_stream_parser._8076_",  # from 122.31 124.2 R0 to 122.418 124.2 R0
  "u_stream_parser._8078_",  # from 123.228 128.25 R180 to 123.12 128.25 R180
  "u_stream_parser._8083_",  # from 123.282 124.74 R0 to 123.336 124.74 R0
  "u_stream_parser._8090_",  # from 124.092 125.55 R180 to 124.2 125.55 R180
  "u_stream_parser.g_hold[0].held[4]$_SDFF_PN0_",  # from 122.958 121.23 MX to 122.904 121.23 MX
  "u_stream_parser.g_hold[1].held[4]$_SDFF_PN0_",  # from 122.364 121.77 MX to 122.31 121.77 MX
  "u_stream_parser.g_packer[6].u_packer._1770_",  # from 113.238 176.31 R180 to 113.292 176.31 R180
  "u_stream_parser.u_entry_fetch._1326_",  # from 122.364 116.1 R0 to 122.31 116.1 R0
  "u_stream_parser.u_entry_fetch._1341_",  # from 120.042 117.99 R180 to 119.934 117.99 R180
  "u_stream_parser.u_entry_fetch._1346_",  # from 119.07 124.47 R180 to 118.962 124.47 R180
  "u_stream_parser.u_entry_fetch._1349_",  # from 119.34 123.93 R180 to 119.394 123.93 R180
  "u_stream_parser.u_entry_fetch._1373_",  # from 122.31 114.21 MX to 122.202 114.21 MX
  "u_stream_parser.u_entry_fetch._1391_",  # from 118.962 121.5 MY to 118.854 121.5 MY
  "u_stream_parser.u_entry_fetch._1392_",  # from 121.77 115.29 MX to 121.662 115.29 MX
  "u_stream_parser.u_entry_fetch._1394_",  # from 118.8 120.15 R180 to 118.854 120.15 R180
  "u_stream_parser.u_entry_fetch._1467_",  # from 119.124 119.34 MY to 119.178 119.34 MY
  "u_stream_parser.u_entry_fetch._1468_",  # from 119.772 123.39 MX to 119.718 123.39 MX
  "u_stream_parser.u_entry_fetch._1469_",  # from 120.366 114.21 MX to 120.312 114.21 MX
  "u_stream_parser.u_entry_fetch._1471_",  # from 118.908 118.8 R0 to 118.962 118.8 R0
  "u_stream_parser.u_entry_fetch._1473_",  # from 119.07 117.45 MX to 119.016 117.45 MX
  "u_stream_parser.u_entry_fetch._1474_",  # from 120.204 123.39 MX to 120.312 123.39 MX
  "u_stream_parser.u_entry_fetch._1571_",  # from 121.878 127.98 MY to 121.77 127.98 MY
  "u_stream_parser.u_entry_fetch._1580_",  # from 120.366 127.44 R0 to 120.258 127.44 R0
  "u_stream_parser.u_entry_fetch._1710_",  # from 121.716 115.02 R0 to 121.77 115.02 R0
  "u_stream_parser.u_entry_fetch._1712_",  # from 122.418 115.02 MY to 122.472 115.02 MY
  "u_stream_parser.u_entry_fetch._1755_",  # from 122.202 104.76 R0 to 122.04 104.76 R0
  "u_stream_parser.u_entry_fetch._1757_",  # from 122.472 104.76 R0 to 122.202 104.76 R0
  "u_stream_parser.u_entry_fetch._1762_",  # from 121.608 116.91 MX to 121.554 116.91 MX
  "u_stream_parser.u_entry_fetch._1763_",  # from 121.068 119.07 R180 to 120.96 119.07 R180
  "u_stream_parser.u_entry_fetch._1765_",  # from 120.096 120.42 MY to 119.988 120.42 MY
  "u_stream_parser.u_entry_fetch._1766_",  # from 119.664 120.15 R180 to 119.556 120.15 R180
  "u_stream_parser.u_entry_fetch._1767_",  # from 119.664 120.96 R0 to 119.718 120.96 R0
  "u_stream_parser.u_entry_fetch._1769_",  # from 121.014 127.44 R0 to 120.906 127.44 R0
  "u_stream_parser.u_entry_fetch._1771_",  # from 120.69 115.29 MX to 120.636 115.29 MX
  "u_stream_parser.u_entry_fetch._1772_",  # from 121.5 114.75 R180 to 121.446 114.75 R180
  "u_stream_parser.u_entry_fetch._1776_",  # from 120.636 123.12 R0 to 120.528 123.12 R0
  "u_stream_parser.u_entry_fetch._1778_",  # from 119.556 118.8 MY to 119.61 118.8 MY
  "u_stream_parser.u_entry_fetch._1779_",  # from 119.07 120.96 R0 to 119.016 120.96 R0
  "u_stream_parser.u_entry_fetch._1781_",  # from 119.826 127.44 MY to 119.718 127.44 MY
  "u_stream_parser.u_entry_fetch._1782_",  # from 119.394 123.12 R0 to 119.448 123.12 R0
  "u_stream_parser.u_entry_fetch._1783_",  # from 120.636 120.15 R180 to 120.582 120.15 R180
  "u_stream_parser.u_entry_fetch._1784_",  # from 120.474 117.99 MX to 120.582 117.99 MX
  "u_stream_parser.u_entry_fetch._1785_",  # from 120.096 120.15 MX to 120.15 120.15 MX
  "u_stream_parser.u_entry_fetch._1787_",  # from 118.53 127.71 R180 to 118.638 127.71 R180
  "u_stream_parser.u_entry_fetch._2172_",  # from 119.826 115.83 MX to 119.934 115.83 MX
  "u_stream_parser.u_entry_fetch._2181_",  # from 119.826 121.5 R0 to 119.88 121.5 R0
  "u_stream_parser.u_entry_fetch._2182_",  # from 120.474 114.75 MX to 120.42 114.75 MX
  "u_stream_parser.u_entry_fetch._2185_",  # from 119.664 122.04 R0 to 119.718 122.04 R0
  "u_stream_parser.u_entry_fetch._2186_",  # from 119.502 117.45 MX to 119.61 117.45 MX
  "u_symbol_queue._443_",  # from 119.934 124.47 MX to 120.042 124.47 MX
  "u_symbol_queue._550_",  # from 121.986 124.2 MY to 121.878 124.2 MY
  "u_symbol_queue._562_",  # from 121.068 122.31 MX to 121.122 122.31 MX
  "u_symbol_queue._676_",  # from 120.636 127.71 R180 to 120.528 127.71 R180
  "u_table_store._436_",  # from 118.098 113.13 MX to 118.044 113.13 MX
  "u_table_store._447_",  # from 116.478 111.24 MY to 116.37 111.24 MY
  "u_table_store._449_",  # from 118.53 111.78 R0 to 118.584 111.78 R0
  "u_table_store._453_",  # from 118.206 113.4 R0 to 118.314 113.4 R0
  "u_table_store._459_",  # from 117.18 112.59 R180 to 117.234 112.59 R180
  "u_table_store._461_",  # from 120.042 113.13 R180 to 120.15 113.13 R180
  "u_table_store._483_",  # from 114.642 115.56 R0 to 114.48 115.56 R0
  "u_table_store._513_",  # from 115.938 115.02 R0 to 115.722 115.02 R0
  "u_table_store._516_",  # from 119.772 113.13 MX to 119.718 113.13 MX
  "u_table_store._517_",  # from 119.988 113.67 MX to 119.88 113.67 MX
  "u_table_store._519_",  # from 117.18 126.36 R0 to 117.126 126.36 R0
  "u_table_store._521_",  # from 117.936 127.44 R0 to 117.99 127.44 R0
  "u_table_store._522_",  # from 117.774 127.71 R180 to 117.612 127.71 R180
  "u_table_store._523_",  # from 118.044 128.25 MX to 117.99 128.25 MX
  "u_table_store._533_",  # from 115.29 115.83 R180 to 115.344 115.83 R180
  "u_table_store._537_",  # from 114.642 114.48 MY to 114.696 114.48 MY
  "u_table_store._538_",  # from 116.424 116.37 MX to 116.37 116.37 MX
  "u_table_store._554_",  # from 115.128 125.28 R0 to 115.074 125.28 R0
  "u_table_store._561_",  # from 120.42 111.24 R0 to 120.528 111.24 R0
  "u_table_store._563_",  # from 119.016 109.35 R180 to 119.124 109.35 R180
  "u_table_store._564_",  # from 118.962 109.08 R0 to 119.07 109.08 R0
  "u_table_store._570_",  # from 120.744 110.97 R180 to 120.69 110.97 R180
  "u_table_store._577_",  # from 119.394 110.16 MY to 119.448 110.16 MY
  "u_table_store._612_",  # from 121.878 109.62 MY to 121.824 109.62 MY
  "u_table_store._619_",  # from 116.208 112.05 MX to 116.316 112.05 MX
  "u_table_store._627_",  # from 116.91 113.4 R0 to 116.964 113.4 R0
  "u_table_store._629_",  # from 117.558 113.4 R0 to 117.504 113.4 R0
  "u_table_store._631_",  # from 116.154 113.13 MX to 116.208 113.13 MX
  "u_table_store._636_",  # from 117.504 113.94 MY to 117.558 113.94 MY
  "u_table_store._640_",  # from 116.964 113.94 MY to 116.856 113.94 MY
  "u_table_store._668_",  # from 118.854 127.44 MY to 118.962 127.44 MY
  "u_table_store.g_ru_table[1].u_ru_table._02_",  # from 119.664 113.94 MY to 119.61 113.94 MY
  "u_table_store.g_ru_table[2].u_ru_table._02_",  # from 120.258 113.67 MX to 120.366 113.67 MX
  "u_table_store.u_user_table._02_",  # from 120.15 113.94 R0 to 120.204 113.94 R0
]
# Base cells that the timing repair resized on their own sites, which keep their places
#   load_slew38084: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L in place
#   load_slew38556: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L in place
#   load_slew38558: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L in place
#   load_slew38967: BUFx4f_ASAP7_75t_R to BUFx2_ASAP7_75t_SL in place
#   load_slew41883: BUFx3_ASAP7_75t_R to BUFx2_ASAP7_75t_SL in place
#   load_slew44956: BUFx3_ASAP7_75t_R to BUFx2_ASAP7_75t_R in place
#   load_slew44965: BUFx3_ASAP7_75t_R to BUFx2_ASAP7_75t_R in place
#   load_slew44985: BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_SL in place
#   u_ahb_slave._273_: OR2x2_ASAP7_75t_R to OR2x4_ASAP7_75t_SL in place
#   u_ahb_slave._274_: OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L in place
#   u_ahb_slave._276_: OR4x1_ASAP7_75t_R to OR4x2_ASAP7_75t_SL in place
#   u_ahb_slave._312_: AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L in place
#   u_ahb_slave._368_: AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L in place
