42328bb76f8f3056676f0f3cbc557494abec9d6532e00d66d18ec68d59070be7  build/flow/final/wou.def
88eae16b9972a9006c84ad8a9015afa6bb4bf42c1432b3b805b5a4690e0e684a  build/flow/final/wou.v
b32a18f3b3049626a91154f39124565bfb950dd13deefef1d7f21e8fbd666c7c  build/wou_square/flow/final/wou.def
d7653482a248b8ab95eebaae4ceb04f06be37539ce59b55f4d91e548090e3c7a  build/wou_square/flow/final/wou.v
