709bebddf44f7889490c41ae3692438acdff3753f1d0f9f781faed8039c0ef90  release 1.2 (run closure-3), routed DEF eco_route.def
