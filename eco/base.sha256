42328bb76f8f3056676f0f3cbc557494abec9d6532e00d66d18ec68d59070be7  build/flow/final/wou.def
88eae16b9972a9006c84ad8a9015afa6bb4bf42c1432b3b805b5a4690e0e684a  build/flow/final/wou.v
b32a18f3b3049626a91154f39124565bfb950dd13deefef1d7f21e8fbd666c7c  build/wou_square/flow/final/wou.def
d7653482a248b8ab95eebaae4ceb04f06be37539ce59b55f4d91e548090e3c7a  build/wou_square/flow/final/wou.v
2d22be96ff19a894e20ebd41ae36dc17bf8f22e9e5533cee43a41acb1dbbea2e  build/patch/flow/final/wou.def
978ea0e790e58fe10416feac80e6692f072344af4a04de4622f6699abea7f1bf  build/patch/flow/final/wou.v
2a30690049addf343e25bdbdca42eb4c753f4d4b3c1a40d2bea5b7d9d5057c6d  build/wou_square/patch/flow/final/wou.def
474b58a3f23492f7ab1165fc115f61c5cf0aa62c0af7ed4ded590cc2d2b2fc7b  build/wou_square/patch/flow/final/wou.v
