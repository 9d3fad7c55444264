38db8355ebc15a560bef2c7e89a66bb85bc9306a5bbe5cba82a0e900f8a7df12  build/route/final.def
770af572e1b291a5906dc29bb31be50d277a4f6aa778eb0e5cc58f5f4c6c7f0f  build/route/final.gds
