efd9748c27ad3a95972097c0c0198816a3849de7e3e4f6f4fe01d693f182d169  build/flow/6_final.def
