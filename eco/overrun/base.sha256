2026467f378ce46b45d44cf7553f4aac3a4cee55337c815586f2400a61cefbe0  tone_mapper.lef
ce4e2d031f0e3d7c783bac3700057b0dfed62597da675b3bddf3658b0aeb1e18  tone_mapper.v
d57c3099c3b7801d61a334ddc21d0ed861e733150ca92deee570d3ab1e35f217  tone_mapper_physical.v
