2ab12359d01f0fd84c74ca5de1a6e2f97938dc4a426b4c415cec40b37ec83808  release 1.2 (run closure-3), abstract pgu.lef
