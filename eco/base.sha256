c85c314385d8c930f0f6ab03d9d313c03f46ae69c153bad9b96c8bced2263b2c  build/flow/final/wou.def
e833c22b6bff8149ed3cf6999d90964f8654889932935d1afd405d24244084ed  build/flow/final/wou.v
