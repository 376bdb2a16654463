# Written by make eco-release-sums from the release run's build/; ECOs check their base against it
c197deba67e9f95188f4eba3af0578175eb5d52f4241b7a6810782ac9e23ec8c  cdd_lane/final/cdd_lane.def
7e043e3e79c042064dde55419c9c56ce71f06c6b68c15687f4c19948cb38e6ab  cdd_lane/final/cdd_lane.v
dc6232447c66400fc7c3d382b241b96d459c638516f202a740fdffc5e0431645  cdd_lane/synth/cdd_lane.v
6730bedce2787b68fd8679490fbc96df26d2fd8114712541ecf10047749d2574  cdd_top/final/cdd_top.def
d309fc5f28afa85a2bf3d9f14f81c0f6fcd2a87f87c8f3a48450b88a5e1b3992  cdd_top/final/cdd_top.v
2c51e8dc1eaf41d4c050a128383fcec674a18964902586501c0116d30aae2306  cdd_top/synth/cdd_top.v
