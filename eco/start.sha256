9b67c94b9284d5f2b55249c817e4e3b79b011b1afcf7b9259caa091aebadf284  1_synth.v  judged
42b30103f5fef5eabee667a1052fc8ed6bd8d3b470ebccf5beb802aea992ea7f  final.v  judged
3fae7f9593ef3b9d9d4979ac3588761d5252d40f3f5983196009b3bf01e9342e  final.def  judged
65a7ed556122aa597b0936803d8e89896b24e75bad597ad424429de2f9ff2d6e  final.odb  noted
716a300da7318477698be96acc671f6b7dc010244122cc02f5077df8c4da5bb4  final.spef  judged
