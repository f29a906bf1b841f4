42328bb76f8f3056676f0f3cbc557494abec9d6532e00d66d18ec68d59070be7  build/flow/final/wou.def
88eae16b9972a9006c84ad8a9015afa6bb4bf42c1432b3b805b5a4690e0e684a  build/flow/final/wou.v
